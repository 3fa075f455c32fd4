// Packer outgoing lines

module btb_pack_outgoing #(
  parameter int DEPTH = 16,
  parameter int ENGINE_DEPTH = 4
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                close_valid,
  input  logic [5:0]                          close_line,
  input  logic [35:0]                         close_region,
  input  logic [1:0]                          close_used,
  output logic                                closed_room,
  output logic                                closed_many,
  input  logic                                op_valid,
  input  logic [5:0]                          op_line,
  input  logic [1:0][ENGINE_DEPTH-1:0]        pending_valid,
  input  logic [1:0][ENGINE_DEPTH-1:0][5:0]   pending_line,
  output logic                                write_request_valid,
  output logic [35:0]                         write_request_region,
  input  logic                                write_grant,
  output logic [1:0]                          readout,
  output logic [1:0]                          readout_next,
  output logic [1:0][5:0]                     readout_line,
  input  logic [1:0]                          readout_bypass,
  input  logic [1:0][255:0]                   row_data,
  input  logic [1:0][255:0]                   sram_read_data,
  output logic                                beat_valid,
  output logic [255:0]                        beat_data,
  output logic                                release_valid,
  output logic [5:0]                          release_line,
  output logic                                pack_idle
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0]         head;
  logic [POINTER:0]           count;
  logic [POINTER-1:0]         tail;
  logic [DEPTH-1:0][43:0]     entry;
  logic                       head_valid;
  logic                       head_load;
  logic                       head_clk;
  logic [5:0]                 head_line;
  logic [35:0]                head_region;
  logic [1:0]                 head_used;
  logic [POINTER:0]           waiting;
  logic                       head_pending;
  logic                       request_ready;
  logic                       request_load;
  logic                       request_clk;
  logic                       grant_1;
  logic                       grant_2;
  logic [5:0]                 line_1;
  logic [1:0]                 used_1;
  logic [5:0]                 line_2;
  logic                       high_2;
  logic                       first_clk;
  logic                       second_clk;
  logic                       send_low;
  logic                       send_high;
  logic [1:0][255:0]          half_data;

  // Queue the closed lines
  assign tail = head + count[POINTER-1:0];

  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic        entry_clk;
    logic [43:0] stored;

    btb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (close_valid & (tail == POINTER'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {close_used, close_line, close_region};
    end

    assign entry[j] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      if (write_grant) begin
        head <= head + POINTER'(1);
      end
      if (close_valid && !write_grant) begin
        count <= count + (POINTER + 1)'(1);
      end else if (write_grant && !close_valid) begin
        count <= count - (POINTER + 1)'(1);
      end
    end
  end

  assign head_valid = count != '0;
  assign head_region = entry[head][35:0];
  assign head_used = entry[head][43:42];

  // Keep the head's line number in a register of its own
  // The compare against the pending slot writes then starts from a flop.
  assign head_load = write_grant | ~head_valid;

  btb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count > (POINTER + 1)'(1)) begin
      head_line <= entry[head + POINTER'(1)][41:36];
    end else begin
      head_line <= close_line;
    end
  end

  // Tell the group stage how many lines wait
  assign waiting = count + {{POINTER{1'b0}}, close_valid};
  assign closed_room = waiting < (POINTER + 1)'(DEPTH);
  assign closed_many = waiting > (POINTER + 1)'(8);

  // Hold the request until the line's slot writes are done
  always_comb begin
    head_pending = op_valid & (op_line == head_line);
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < ENGINE_DEPTH; j++) begin
        head_pending = head_pending | (pending_valid[h][j] & (pending_line[h][j] == head_line));
      end
    end
  end

  assign request_ready = head_valid & ~head_pending & ~write_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_request_valid <= 1'b0;
    end else begin
      write_request_valid <= request_ready;
    end
  end

  // Load the region while no request is shown
  assign request_load = head_valid & ~write_request_valid;

  btb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_request_region <= head_region;
  end

  // Read the granted line out
  // Half 0 is read in the cycle after the grant and half 1 a cycle later,
  // so each beat comes straight from its macro two and three cycles after
  // the grant. A half without slots is sent as zeros and not read.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
      send_low <= 1'b0;
      send_high <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      grant_1 <= write_grant;
      grant_2 <= grant_1;
      send_low <= readout[0];
      send_high <= readout[1];
      beat_valid <= grant_1 | grant_2;
    end
  end

  btb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (write_grant),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    line_1 <= head_line;
    used_1 <= head_used;
  end

  btb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (grant_1),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    line_2 <= line_1;
    high_2 <= used_1[1];
  end

  assign readout[0] = grant_1 & used_1[0];
  assign readout[1] = grant_2 & high_2;
  assign readout_next[0] = write_grant & head_used[0];
  assign readout_next[1] = grant_1 & used_1[1];
  assign readout_line[0] = line_1;
  assign readout_line[1] = line_2;

  // Send each half from its macro or from the engine's row register
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_data[h] = readout_bypass[h] ? row_data[h] : sram_read_data[h];
  end

  always_comb begin
    if (send_low) begin
      beat_data = half_data[0];
    end else if (send_high) begin
      beat_data = half_data[1];
    end else begin
      beat_data = '0;
    end
  end

  // Free the line after its second read
  assign release_valid = grant_2;
  assign release_line = line_2;

  // Report idle when no closed line waits and no write is under way
  always_ff @(posedge clk) begin
    if (reset) begin
      pack_idle <= 1'b1;
    end else begin
      pack_idle <= ~head_valid & ~close_valid & ~grant_1 & ~grant_2;
    end
  end

endmodule
