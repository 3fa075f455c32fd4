// Victim lane grant

module btb_victim_lanes (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [7:0]       victim_valid,
  input  logic [7:0][99:0] victim_entry,
  output logic [7:0]       victim_grant,
  output logic [3:0]       victim_lane_valid,
  output logic [3:0][99:0] victim_lane_entry
);

  logic [2:0]      first;
  logic [7:0][2:0] distance;
  logic [7:0][2:0] rank;
  logic [3:0][7:0] lane_select;
  logic [7:0]      left_over;
  logic [2:0]      left_over_bank;
  logic [3:0]      waiting;
  logic [3:0]      lane_load;
  logic [3:0][99:0] lane_entry;

  // Measure each bank's distance from the first bank
  for (genvar b = 0; b < 8; b++) begin : g_distance
    assign distance[b] = 3'(b) - first;
  end

  // Rank each waiting victim in round-robin order
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rank[b] = '0;
      for (int c = 0; c < 8; c++) begin
        if (victim_valid[c] && distance[c] < distance[b]) begin
          rank[b] = rank[b] + 3'd1;
        end
      end
    end
  end

  // Grant the first four
  for (genvar b = 0; b < 8; b++) begin : g_grant
    assign victim_grant[b] = victim_valid[b] & ~rank[b][2];
    assign left_over[b] = victim_valid[b] & (rank[b] == 3'd4);
    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign lane_select[k][b] = victim_valid[b] & (rank[b] == 3'(k));
    end
  end

  // Fill one lane for each victim waiting, up to four
  always_comb begin
    waiting = '0;
    for (int b = 0; b < 8; b++) begin
      waiting = waiting + 4'(victim_valid[b]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane_load
    assign lane_load[k] = waiting > 4'(k);
  end

  // Steer the granted victims onto the lanes
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_entry[k] = '0;
      for (int b = 0; b < 8; b++) begin
        lane_entry[k] = lane_entry[k] | (victim_entry[b] & {100{lane_select[k][b]}});
      end
    end
  end

  // Start the next round at the first victim left waiting
  always_comb begin
    left_over_bank = '0;
    for (int b = 0; b < 8; b++) begin
      left_over_bank = left_over_bank | (3'(b) & {3{left_over[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= '0;
    end else if (|left_over) begin
      first <= left_over_bank;
    end
  end

  // Register the lanes
  for (genvar k = 0; k < 4; k++) begin : g_lane_register
    logic        lane_clk;
    logic [99:0] entry;

    btb_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_load[k]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      entry <= lane_entry[k];
    end

    assign victim_lane_entry[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_lane_valid <= '0;
    end else begin
      victim_lane_valid <= lane_load;
    end
  end

endmodule
