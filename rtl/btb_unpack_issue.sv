// Install lane selection

module btb_unpack_issue #(
  parameter int INSTALL_WIDTH = 4
) (
  input  logic                             clk,
  input  logic                             clear,
  input  logic                             scan_en,
  input  logic                             line_load,
  input  logic [11:0]                      line_entry_valid,
  input  logic [11:0][65:0]                line_fields,
  input  logic [35:0]                      line_region_in,
  input  logic [7:0]                       install_ready,
  output logic                             line_busy,
  output logic                             line_last,
  output logic [INSTALL_WIDTH-1:0]         install_valid,
  output logic [INSTALL_WIDTH-1:0][99:0]   install_entry
);

  localparam int SLOTS = 12;
  localparam int LEVELS = 4;

  logic [SLOTS-1:0][65:0]             entry_fields;
  logic [35:0]                        line_region;
  logic [23:0]                        line_up;
  logic [23:0]                        line_down;
  logic                               line_clk;
  logic [SLOTS-1:0]                   pending;
  logic [INSTALL_WIDTH-1:0][SLOTS-1:0] select;
  logic [INSTALL_WIDTH-1:0][SLOTS-1:0] next_select;
  logic [SLOTS-1:0][2:0]              entry_bank;
  logic [SLOTS-1:0]                   entry_ready;
  logic [SLOTS-1:0]                   selected;
  logic [SLOTS-1:0]                   issued;
  logic [INSTALL_WIDTH-1:0]           lane_go;
  logic [SLOTS-1:0]                   candidate;
  logic [7:0]                         sent;
  logic [7:0]                         bank_open;
  logic [SLOTS-1:0]                   first;
  logic [SLOTS-1:0]                   eligible;
  logic [INSTALL_WIDTH:1]             running [LEVELS + 1][SLOTS];
  logic [INSTALL_WIDTH-1:0][65:0]     lane_pick;
  logic [INSTALL_WIDTH-1:0][63:0]     lane_next;
  logic [35:0]                        lane_region;
  logic                               lane_region_clk;

  // Add two counts in thermometer code, saturating at the lane count
  function automatic logic [INSTALL_WIDTH:1] add_counts(
    input logic [INSTALL_WIDTH:1] earlier,
    input logic [INSTALL_WIDTH:1] later
  );
    logic [INSTALL_WIDTH:1] total;
    for (int bound = 1; bound <= INSTALL_WIDTH; bound++) begin
      total[bound] = earlier[bound] | later[bound];
      for (int part = 1; part < bound; part++) begin
        total[bound] = total[bound] | (earlier[part] & later[bound - part]);
      end
    end
    return total;
  endfunction

  // Hold the decoded line
  btb_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    entry_fields <= line_fields;
    line_region <= line_region_in;
  end

  // Issue this cycle's selection to ready banks
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry_bank[slot] = entry_fields[slot][7:5];
      entry_ready[slot] = install_ready[entry_bank[slot]];
      selected[slot] = 1'b0;
      for (int lane = 0; lane < INSTALL_WIDTH; lane++) begin
        selected[slot] = selected[slot] | select[lane][slot];
      end
    end
    for (int lane = 0; lane < INSTALL_WIDTH; lane++) begin
      lane_go[lane] = |(select[lane] & entry_ready);
    end
  end

  assign issued = selected & entry_ready;

  // Skip banks already chosen for this cycle
  // A bank's ready flag does not yet count the entry on the lanes, and
  // its next entry must not pass one that it may still refuse.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      sent[bank] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        sent[bank] = sent[bank] | (selected[slot] & (entry_bank[slot] == 3'(bank)));
      end
    end
  end

  assign candidate = pending & ~selected;
  assign bank_open = install_ready & ~sent;

  // Offer only the first waiting entry of each bank
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first[slot] = 1'b1;
      for (int earlier = 0; earlier < slot; earlier++) begin
        if (candidate[earlier] && entry_bank[earlier] == entry_bank[slot]) begin
          first[slot] = 1'b0;
        end
      end
      eligible[slot] = candidate[slot] & first[slot] & bank_open[entry_bank[slot]];
    end
  end

  // Count eligible entries ahead of each slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      running[0][slot] = '0;
      running[0][slot][1] = eligible[slot];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot >= (1 << level)) begin
          running[level + 1][slot] = add_counts(running[level][slot - (1 << level)], running[level][slot]);
        end else begin
          running[level + 1][slot] = running[level][slot];
        end
      end
    end
  end

  // Give the first eligible entries to the lanes in slot order
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [INSTALL_WIDTH:0] ahead;

      if (slot == 0) begin
        ahead = {{INSTALL_WIDTH{1'b0}}, 1'b1};
      end else begin
        ahead = {running[LEVELS][slot - 1], 1'b1};
      end
      for (int lane = 0; lane < INSTALL_WIDTH; lane++) begin
        next_select[lane][slot] = 1'b0;
        if (slot >= lane) begin
          next_select[lane][slot] = eligible[slot] & ahead[lane] & ~ahead[lane + 1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= '0;
      select <= '0;
      install_valid <= '0;
    end else begin
      if (line_load) begin
        pending <= line_entry_valid;
      end else begin
        pending <= pending & ~issued;
      end
      select <= next_select;
      install_valid <= lane_go;
    end
  end

  // Drive the lanes
  assign line_up = line_region[35:12] + 24'd1;
  assign line_down = line_region[35:12] - 24'd1;

  always_comb begin
    for (int lane = 0; lane < INSTALL_WIDTH; lane++) begin
      logic [23:0] high;

      lane_pick[lane] = '0;
      for (int slot = lane; slot < SLOTS; slot++) begin
        lane_pick[lane] = lane_pick[lane] | (entry_fields[slot] & {66{select[lane][slot]}});
      end
      case (lane_pick[lane][61:60])
        2'b01: high = line_up;
        2'b10: high = line_down;
        2'b11: high = lane_pick[lane][59:36];
        default: high = line_region[35:12];
      endcase
      lane_next[lane] = {lane_pick[lane][65:62], high, lane_pick[lane][35:0]};
    end
  end

  for (genvar lane = 0; lane < INSTALL_WIDTH; lane++) begin : g_lane
    logic lane_clk;
    logic [63:0] fields;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (|select[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      fields <= lane_next[lane];
    end

    assign install_entry[lane] = {fields[63:12], lane_region, fields[11:0]};
  end

  btb_clock_gate u_lane_region_gate (
    .clk         (clk),
    .enable      (|selected),
    .test_enable (scan_en),
    .gated_clk   (lane_region_clk)
  );

  always_ff @(posedge lane_region_clk) begin
    lane_region <= line_region;
  end

  assign line_busy = |pending;
  assign line_last = ~|candidate;

endmodule
