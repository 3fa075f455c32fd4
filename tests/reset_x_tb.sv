// Reset from unknown state bench

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int CORE_PERIOD_PS = 1111;
  localparam int CFG_PERIOD_PS = 10000;
  localparam int CFG_PHASE_PS = 3300;
  localparam int RESET_CFG_CYCLES = 8;
  localparam int CHECK_FROM_CFG_CYCLES = 4;
  localparam int WALK_LIMIT = 300;
  localparam int LOOKUP_LATENCY = 5;
  localparam int RUN_AFTER_LOOKUP = 40;
  localparam logic [47:0] FETCH_ADDRESS = 48'h0000_1234_5670;
  localparam logic [47:0] MISS_ADDRESS = 48'h0000_89ab_c000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic         fetch_valid = 1'b0;
  logic [47:0]  fetch_addr = 'x;
  logic [1:0]   evict_valid = '0;
  logic [111:0] evict_entry0 = 'x;
  logic [111:0] evict_entry1 = 'x;
  logic         icm_valid = 1'b0;
  logic [47:0]  icm_addr = 'x;
  logic         llc_req_credit = 1'b0;
  logic         llc_rsp_valid = 1'b0;
  logic [255:0] llc_rsp_data = 'x;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'bx;
  logic [5:0]   cfg_addr = 'x;
  logic [31:0]  cfg_wdata = 'x;

  wire          pred_valid;
  wire  [1:0]   pred_hit;
  wire  [63:0]  pred_entry0;
  wire  [63:0]  pred_entry1;
  wire          evict_ready;
  wire          llc_req_valid;
  wire          llc_req_write;
  wire  [47:0]  llc_req_addr;
  wire  [255:0] llc_req_data;
  wire          llc_rsp_credit;
  wire          cfg_ack;
  wire  [31:0]  cfg_rdata;
  wire  [8:0]   scan_out;

  // Data inputs stay unknown while their valid is low, as a neighbour may leave them
  ruff_btb dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_n),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .pred_valid     (pred_valid),
    .pred_hit       (pred_hit),
    .pred_entry0    (pred_entry0),
    .pred_entry1    (pred_entry1),
    .evict_valid    (evict_valid),
    .evict_entry0   (evict_entry0),
    .evict_entry1   (evict_entry1),
    .evict_ready    (evict_ready),
    .icm_valid      (icm_valid),
    .icm_addr       (icm_addr),
    .llc_req_valid  (llc_req_valid),
    .llc_req_write  (llc_req_write),
    .llc_req_addr   (llc_req_addr),
    .llc_req_data   (llc_req_data),
    .llc_req_credit (llc_req_credit),
    .llc_rsp_valid  (llc_rsp_valid),
    .llc_rsp_data   (llc_rsp_data),
    .llc_rsp_credit (llc_rsp_credit),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .scan_in        (9'b0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_PS / 2) core_clk = ~core_clk;

  initial begin
    #(CFG_PHASE_PS);
    forever #(CFG_PERIOD_PS / 2) cfg_clk = ~cfg_clk;
  end

  int passed = 0;
  int failed = 0;
  int unknown_cycles = 0;
  int checked_cycles = 0;
  int cycle = 0;
  bit checking = 1'b0;

  function automatic string control_outputs();
    return $sformatf("pred_valid=%b pred_hit=%b evict_ready=%b llc_req_valid=%b llc_req_write=%b llc_rsp_credit=%b cfg_ack=%b",
                     pred_valid, pred_hit, evict_ready, llc_req_valid, llc_req_write, llc_rsp_credit, cfg_ack);
  endfunction

  // Check the control outputs in every core cycle once the reset has been held long enough
  always @(negedge core_clk) begin
    cycle++;
    checked_cycles += checking;
    if (checking && $isunknown({pred_valid, pred_hit, evict_ready, llc_req_valid, llc_req_write, llc_rsp_credit, cfg_ack})) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $display("FAIL unknown control output at core cycle %0d: %s", cycle, control_outputs());
      end
    end
  end

  task automatic verdict(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  initial begin
    int release_cycle;
    int ready_cycle;
    int lookup_cycle;
    logic [31:0] status;

    // Hold both resets from time zero, and see that the run starts unknown
    $display("reset: both resets low from time 0");
    @(negedge core_clk);
    verdict("unknown start", $isunknown({pred_valid, evict_ready, llc_req_valid, llc_rsp_credit}),
            $sformatf("first core cycle %s", control_outputs()));
    repeat (CHECK_FROM_CFG_CYCLES) @(posedge cfg_clk);
    checking = 1'b1;
    $display("reset: checking control outputs from core cycle %0d: %s", cycle, control_outputs());
    repeat (RESET_CFG_CYCLES - CHECK_FROM_CFG_CYCLES) @(posedge cfg_clk);

    // Release both resets and wait for the clear walk
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_cycle = cycle;
    fork
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join_none
    $display("reset: released at core cycle %0d, waiting for the clear walk", release_cycle);
    while (evict_ready !== 1'b1 && cycle - release_cycle < WALK_LIMIT) begin
      @(negedge core_clk);
    end
    ready_cycle = cycle;
    verdict("clear walk", evict_ready === 1'b1,
            $sformatf("evict_ready rose %0d cycles after the reset rose; %s", ready_cycle - release_cycle, control_outputs()));

    // Present a lookup and an instruction-cache miss in the first cycle after the walk
    fetch_valid = 1'b1;
    fetch_addr = FETCH_ADDRESS;
    icm_valid = 1'b1;
    icm_addr = MISS_ADDRESS;
    @(negedge core_clk);
    lookup_cycle = cycle;
    fetch_valid = 1'b0;
    fetch_addr = 'x;
    icm_valid = 1'b0;
    icm_addr = 'x;
    repeat (LOOKUP_LATENCY - 1) @(negedge core_clk);
    verdict("first lookup", pred_valid === 1'b1 && pred_hit === 2'b00 && pred_entry0 === '0 && pred_entry1 === '0,
            $sformatf("%0d cycles later pred_valid=%b pred_hit=%b entries %s", cycle - lookup_cycle + 1,
                      pred_valid, pred_hit, $isunknown({pred_entry0, pred_entry1}) ? "unknown" :
                      ((pred_entry0 | pred_entry1) == '0 ? "zero" : "not zero")));
    @(negedge core_clk);
    verdict("after the lookup", pred_valid === 1'b0 && llc_req_valid === 1'b0,
            $sformatf("pred_valid=%b llc_req_valid=%b", pred_valid, llc_req_valid));

    // Read STATUS through the register port
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = 6'h01;
    wait (cfg_ack === 1'b1);
    @(negedge cfg_clk);
    status = cfg_rdata;
    cfg_req = 1'b0;
    cfg_write = 1'bx;
    cfg_addr = 'x;
    wait (cfg_ack === 1'b0);
    verdict("register read", status === 32'h3, $sformatf("STATUS reads %h", status));

    // Keep checking for a while with no traffic
    repeat (RUN_AFTER_LOOKUP) @(negedge core_clk);
    verdict("no unknown control output", unknown_cycles == 0,
            $sformatf("%0d of %0d checked core cycles had one", unknown_cycles, checked_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed) begin
      $fatal(1, "RESET X FAIL");
    end
    $display("RESET X PASS");
    $finish;
  end

  // Bound the run in case an acknowledge never comes
  initial begin
    #(CFG_PERIOD_PS * 200);
    $fatal(1, "FAIL the run did not finish: %s", control_outputs());
  end

endmodule
