// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int MARKER_CYCLE = 16;
  localparam int TAIL = 16;
  localparam real PERIOD_NS = 10.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold the functional inputs and both resets inactive
  ruff_btb dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .cfg_clk        (clock),
    .cfg_rst_n      (1'b1),
    .fetch_valid    (1'b0),
    .fetch_addr     (48'b0),
    .evict_valid    (2'b0),
    .evict_entry0   (112'b0),
    .evict_entry1   (112'b0),
    .icm_valid      (1'b0),
    .icm_addr       (48'b0),
    .llc_req_credit (1'b0),
    .llc_rsp_valid  (1'b0),
    .llc_rsp_data   (256'b0),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (6'b0),
    .cfg_wdata      (32'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  int length [CHAINS];
  bit inverts [CHAINS];
  logic [CHAINS-1:0] seen [];

  // Pattern 0011 repeated, with one extra 1 at the marker cycle, so the only run of three is the marker
  function automatic logic pattern(int cycle);
    if (cycle == MARKER_CYCLE) begin
      return 1'b1;
    end
    if (cycle > MARKER_CYCLE) begin
      cycle = cycle - 1;
    end
    return (cycle % 4) >= 2;
  endfunction

  // Read the chain table written from the layout database
  task automatic read_table(string path);
    int file;
    string line;
    int chain;
    int chain_length;
    int chain_inverts;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open the chain table %s", path);
    end
    foreach (length[i]) begin
      length[i] = 0;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", chain, chain_length, chain_inverts) == 3 && chain < CHAINS) begin
        length[chain] = chain_length;
        inverts[chain] = chain_inverts[0];
      end
    end
    $fclose(file);
    foreach (length[i]) begin
      if (length[i] < 1 || length[i] > MAX_LENGTH) begin
        $fatal(1, "FAIL chain %0d has no usable length in %s", i, path);
      end
    end
  endtask

  // Find the cycle at which an exact run of three equal known values ends
  function automatic int marker_end(int chain, int cycles);
    for (int n = 3; n < cycles - 1; n++) begin
      logic value = seen[n][chain];
      if ($isunknown(value) || $isunknown(seen[n - 3][chain]) || $isunknown(seen[n + 1][chain])) begin
        continue;
      end
      if (seen[n - 1][chain] === value && seen[n - 2][chain] === value
          && seen[n - 3][chain] !== value && seen[n + 1][chain] !== value) begin
        return n;
      end
    end
    return -1;
  endfunction

  initial begin
    string table_path;
    int longest;
    int cycles;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", table_path)) begin
      $fatal(1, "FAIL no chain table: give +chains=FILE");
    end
    read_table(table_path);
    longest = 0;
    foreach (length[i]) begin
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + MARKER_CYCLE + TAIL;
    seen = new[cycles];
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles at %.1f ns", CHAINS, longest, cycles, PERIOD_NS);

    // Shift the pattern into every chain at once, sampling the outputs before each rising edge
    @(negedge clock);
    for (int n = 0; n < cycles; n++) begin
      scan_in = {CHAINS{pattern(n)}};
      @(negedge clock);
      seen[n] = scan_out;
      if (n % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d", n, cycles);
      end
    end

    // Compare each chain with the pattern delayed by its length and inverted by its parity
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first_error = -1;
      automatic int errors = 0;
      automatic int marker = marker_end(chain, cycles);
      automatic int measured = marker < 0 ? -1 : marker - MARKER_CYCLE + 1;
      automatic string found = marker < 0 ? "marker not seen"
          : $sformatf("marker after %0d flops, %s", measured, seen[marker][chain] ? "does not invert" : "inverts");
      for (int n = length[chain] - 1; n < cycles; n++) begin
        automatic logic expected = pattern(n - length[chain] + 1) ^ inverts[chain];
        if (seen[n][chain] !== expected) begin
          errors++;
          if (first_error < 0) begin
            first_error = n;
          end
        end
      end
      if (errors == 0 && measured == length[chain]) begin
        passed++;
        $display("PASS chain %0d: %s, %0d bits matched", chain, found, cycles - length[chain] + 1);
      end else begin
        failed++;
        $display("FAIL chain %0d: expected %0d flops, %s; %s; %0d of %0d bits wrong, first at cycle %0d",
                 chain, length[chain], inverts[chain] ? "inverts" : "does not invert", found,
                 errors, cycles - length[chain] + 1, first_error);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
