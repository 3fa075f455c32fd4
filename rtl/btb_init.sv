// Tag and filter clear walk

module btb_init (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       filter_clear_request,
  output logic       init_busy,
  output logic       init_ending,
  output logic       tag_clear_valid,
  output logic [7:0] tag_clear_address,
  output logic       filter_clear_valid,
  output logic [7:0] filter_clear_address,
  output logic       filter_clear_busy
);

  logic       core_walk;
  logic       filter_walk;
  logic       walk_active;
  logic       walk_last;
  logic [7:0] walk_address;
  logic       address_enable;
  logic       address_clk;

  assign walk_active = core_walk | filter_walk;
  assign walk_last = walk_address == 8'd255;

  // Track both walks
  always_ff @(posedge clk) begin
    if (reset) begin
      core_walk <= 1'b1;
      filter_walk <= 1'b0;
    end else begin
      if (walk_last) begin
        core_walk <= 1'b0;
      end
      if (filter_clear_request) begin
        filter_walk <= 1'b1;
      end else if (walk_last) begin
        filter_walk <= 1'b0;
      end
    end
  end

  // Step the row address
  assign address_enable = reset | walk_active | filter_clear_request;

  btb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  // A clear request restarts the walk from row 0, so a base write that lands
  // during a filter walk still empties every row.
  always_ff @(posedge address_clk) begin
    if (reset | filter_clear_request) begin
      walk_address <= 8'd0;
    end else begin
      walk_address <= walk_address + 8'd1;
    end
  end

  // Drive the clear ports
  // Hold the clear writes off while reset is high, because the walk flops are
  // unknown in the first reset cycle.
  assign init_busy = reset | core_walk;
  assign init_ending = core_walk & walk_last & ~reset;
  assign tag_clear_valid = core_walk & ~reset;
  assign tag_clear_address = walk_address;
  assign filter_clear_valid = walk_active & ~reset;
  assign filter_clear_address = walk_address;
  assign filter_clear_busy = filter_walk;

endmodule
