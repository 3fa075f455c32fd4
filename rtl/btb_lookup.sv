// Lookup fetch and return

module btb_lookup (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                init_busy,
  input  logic                fetch_valid,
  input  logic [47:0]         fetch_addr,
  output logic                lookup_valid,
  output logic [47:0]         lookup_address,
  input  logic [7:0]          return_valid,
  input  logic [7:0][1:0]     return_hit,
  input  logic [7:0][63:0]    return_entry0,
  input  logic [7:0][63:0]    return_entry1,
  output logic                pred_valid,
  output logic [1:0]          pred_hit,
  output logic [63:0]         pred_entry0,
  output logic [63:0]         pred_entry1,
  output logic                event_lookup,
  output logic                event_lookup_hit
);

  logic        fetch_clk;
  logic        any_return;
  logic [1:0]  merged_hit;
  logic [63:0] merged_entry0;
  logic [63:0] merged_entry1;
  logic        combined_clk;
  logic        combined_valid;
  logic [1:0]  combined_hit;
  logic [63:0] combined_entry0;
  logic [63:0] combined_entry1;
  logic        pred_clk;

  // Register the fetch address
  btb_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    lookup_address <= fetch_addr;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= fetch_valid & ~init_busy;
    end
  end

  assign event_lookup = lookup_valid;

  // Merge the bank returns
  always_comb begin
    merged_hit = '0;
    merged_entry0 = '0;
    merged_entry1 = '0;
    for (int bank = 0; bank < 8; bank++) begin
      merged_hit = merged_hit | return_hit[bank];
      merged_entry0 = merged_entry0 | return_entry0[bank];
      merged_entry1 = merged_entry1 | return_entry1[bank];
    end
  end

  assign any_return = |return_valid;

  btb_clock_gate u_combined_gate (
    .clk         (clk),
    .enable      (any_return | combined_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (combined_clk)
  );

  always_ff @(posedge combined_clk) begin
    if (reset) begin
      combined_valid <= 1'b0;
      combined_hit <= '0;
      combined_entry0 <= '0;
      combined_entry1 <= '0;
    end else begin
      combined_valid <= any_return;
      combined_hit <= merged_hit;
      combined_entry0 <= merged_entry0;
      combined_entry1 <= merged_entry1;
    end
  end

  // Launch the prediction
  btb_clock_gate u_pred_gate (
    .clk         (clk),
    .enable      (combined_valid | pred_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    if (reset) begin
      pred_valid <= 1'b0;
      pred_hit <= '0;
      pred_entry0 <= '0;
      pred_entry1 <= '0;
    end else begin
      pred_valid <= combined_valid;
      pred_hit <= combined_hit;
      pred_entry0 <= combined_entry0;
      pred_entry1 <= combined_entry1;
    end
  end

  // Count hits with the prediction
  always_ff @(posedge clk) begin
    if (reset) begin
      event_lookup_hit <= 1'b0;
    end else begin
      event_lookup_hit <= |combined_hit;
    end
  end

endmodule
