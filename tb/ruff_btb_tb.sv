// Ruff-BTB top-level testbench

`timescale 1ns/1ps

module ruff_btb_tb;
  import btb_ref_pkg::*;

  // Run options
  string test_name = "workload";
  bit trace_llc = 1'b0;
  int unsigned seed = 1;
  real core_period_ns = 1.111;
  real cfg_period_ns = 10.0;
  longint edge_limit = 24000;

  // Pins
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic fetch_valid = 1'b0;
  logic [47:0] fetch_addr = '0;
  logic pred_valid;
  logic [1:0] pred_hit;
  logic [63:0] pred_entry0;
  logic [63:0] pred_entry1;
  logic [1:0] evict_valid = '0;
  logic [111:0] evict_entry0 = '0;
  logic [111:0] evict_entry1 = '0;
  logic evict_ready;
  logic icm_valid = 1'b0;
  logic [47:0] icm_addr = '0;
  logic llc_req_valid;
  logic llc_req_write;
  logic [47:0] llc_req_addr;
  logic [255:0] llc_req_data;
  logic llc_req_credit = 1'b0;
  logic llc_rsp_valid = 1'b0;
  logic [255:0] llc_rsp_data = '0;
  logic llc_rsp_credit;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  ruff_btb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .fetch_valid(fetch_valid),
    .fetch_addr(fetch_addr),
    .pred_valid(pred_valid),
    .pred_hit(pred_hit),
    .pred_entry0(pred_entry0),
    .pred_entry1(pred_entry1),
    .evict_valid(evict_valid),
    .evict_entry0(evict_entry0),
    .evict_entry1(evict_entry1),
    .evict_ready(evict_ready),
    .icm_valid(icm_valid),
    .icm_addr(icm_addr),
    .llc_req_valid(llc_req_valid),
    .llc_req_write(llc_req_write),
    .llc_req_addr(llc_req_addr),
    .llc_req_data(llc_req_data),
    .llc_req_credit(llc_req_credit),
    .llc_rsp_valid(llc_rsp_valid),
    .llc_rsp_data(llc_rsp_data),
    .llc_rsp_credit(llc_rsp_credit),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Models and scoreboard
  btb_known known = new;
  btb_llc_model llc = new;

  // Check results
  int errors = 0;
  string figures[$];

  // Core-domain state
  longint cycle = 0;
  int core_hold = 10;
  int core_hold_request = 0;
  longint core_fall_edge = 0;
  longint core_rise_edge = 0;
  longint ready_edge = 0;
  bit core_running = 1'b0;
  int unsigned epoch = 0;
  int core_resets = 0;
  int walk_cycles_max = 0;
  bit reset_stimulus = 1'b0;
  bit icm_at_ready = 1'b0;

  // Counters as the bench sees them at the pins
  longint tracked[64] = '{default: 0};
  bit tracked_exact[64] = '{default: 0};
  longint entries_written = 0;
  longint reads_seen = 0;

  // Configuration as last written and performed
  bit [31:0] ctrl_model = '0;
  bit [33:0] base_model = '0;
  bit ctrl_write_pending = 1'b0;

  // Lookups waiting for their prediction
  longint lookup_edges[$];
  bit [47:0] lookup_addresses[$];
  btb_probe lookup_probes[$];
  int latency_max = 0;
  int bank_latency_max[8] = '{default: 0};
  longint bank_lookups[8] = '{default: 0};

  // Directed stimulus
  btb_probe probe_queue[$];
  btb_eviction evict_queue[$];
  bit [47:0] miss_queue[$];
  bit fetch_hold = 1'b0;
  bit [47:0] fetch_hold_address = '0;
  bit lane1_alone = 1'b0;

  // Fetch window opened by the second beat of one line
  bit fetch_window_armed = 1'b0;
  bit [47:0] fetch_window_line = '0;
  bit [47:0] fetch_window_address = '0;
  int fetch_window_delay = 0;
  int fetch_window_length = 0;
  int fetch_window_period = 1;
  longint fetch_window_from = -1;
  longint fetch_window_until = -1;
  btb_probe fetch_window_probe;

  // LLC side held in reset after core_rst_n rises, and outputs that must stay low
  bit llc_slow_reset = 1'b0;
  longint llc_release_edge = 0;
  bit llc_quiet_expected = 1'b0;

  // Logs for directed cases and the read accounting
  bit [47:0] write_addresses[$];
  bit [511:0] write_lines[$];
  bit [511:0] write_old_lines[$];
  bit [35:0] write_regions[$];
  longint write_edges[$];
  int unsigned write_epochs[$];
  int write_splits[$];
  btb_read read_log[$];
  longint request_edges[$];
  bit request_writes[$];
  bit [47:0] request_addresses[$];
  bit rsp_beat_last = 1'b0;
  int outstanding_max = 0;

  // Regions seen on the miss port and on the spill path, by line bits, and the region a
  // directed read is for
  bit [35:0] miss_regions[bit [13:0]][$];
  bit [35:0] spill_regions[bit [13:0]][$];
  int miss_count[bit [13:0]];
  int group_claims[bit [13:0]];
  bit merge_since_write[bit [13:0]];
  int reads_since_write[bit [13:0]];
  bit [35:0] directed_read_region[bit [47:0]];
  longint ready_low_cycles = 0;

  // Generated traffic
  bit traffic = 1'b0;
  int traffic_regions = 8;
  bit traffic_rotate = 1'b0;
  int traffic_life = 500;
  int traffic_evict_percent = 100;
  int traffic_fetch_percent = 100;
  int traffic_match_period = 20;
  int traffic_other_period = 7;
  int traffic_far_percent = 10;
  int traffic_reserved_percent = 0;
  int traffic_single_percent = 0;
  bit [35:0] live_regions[$];
  longint last_retire_edge = 0;
  int rotate_index = 0;
  bit [35:0] spilled_regions[$];
  bit [47:0] fetch_pool[8][$];
  btb_eviction traffic_offer[2];
  int region_serial = 0;

  // Measurement window
  bit window_open = 1'b0;
  longint window_edges = 0;
  longint window_predictions = 0;
  longint window_evictions = 0;

  // Register-port state
  longint cfg_edge = 0;
  int cfg_hold = 6;
  int cfg_hold_request = 0;
  longint cfg_fall_edge = 0;
  bit cfg_reset_seen = 1'b0;
  btb_reg_op reg_queue[$];
  btb_reg_op reg_current;
  int cfg_state = 0;
  int cfg_wait = 0;
  bit [31:0] cfg_ack_data = '0;
  longint reg_accesses = 0;
  longint reg_access_cycles = 0;

  // The top's default install width, which the bench cannot override
  localparam int INSTALL_WIDTH_DEFAULT = 2;
  localparam int INSTALL_ISSUE_CYCLES = (SLOTS_PER_LINE + INSTALL_WIDTH_DEFAULT - 1) / INSTALL_WIDTH_DEFAULT;

  localparam int CFG_IDLE = 0;
  localparam int CFG_WAIT_ACK = 1;
  localparam int CFG_WAIT_DROP = 2;

  // Reporting

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= 25) finish_bench();
  endfunction

  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition) return when_true;
    return when_false;
  endfunction

  function automatic void figure(string name, string value);
    figures.push_back($sformatf("FIGURE %s %s", name, value));
  endfunction

  function automatic void finish_bench();
    foreach (figures[i]) $display("%s", figures[i]);
    $display("summary: test %s, %0d edges, %0d core resets, %0d known entries, %0d line writes, %0d group reads, %0d register accesses",
             test_name, cycle, core_resets, known.size(), write_addresses.size(), read_log.size(),
             reg_accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", errors, test_name);
    end
    $finish;
  endfunction

  // Random helpers

  function automatic int random_percent();
    return int'($urandom_range(99));
  endfunction

  function automatic bit [47:0] random48();
    return {16'($urandom), $urandom};
  endfunction

  function automatic bit [11:0] region_offset(bit [35:0] region, int index);
    bit [31:0] mix;
    mix = 32'(region[31:0] * 32'h9e3779b1) ^ 32'(index * 32'h85ebca6b);
    mix = mix ^ (mix >> 13);
    return mix[11:0];
  endfunction

  function automatic bit [47:0] random_target(bit [47:0] pc, int far_percent);
    int pick;
    pick = random_percent();
    if (pick < far_percent) return random48();
    if (pick < far_percent + 3) return pc + 48'h7f_ffff;
    if (pick < far_percent + 6) return pc - 48'h80_0000;
    return pc + {{27{1'b0}}, 21'($urandom)} - 48'h10_0000;
  endfunction

  function automatic btb_entry random_entry(bit [47:0] pc, int far_percent);
    return make_entry(pc, random_target(pc, far_percent), 2'($urandom), 2'($urandom));
  endfunction

  // Clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace_llc = $test$plusargs("trace_llc");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cfg_period_ns=%f", cfg_period_ns));
    void'($urandom(seed));
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(cfg_period_ns * 0.37);
        forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  always @(negedge core_clk) core_step();

  always @(negedge cfg_clk) cfg_step();

  // Core-clock step, which settles every transfer at the next rising edge

  function automatic void core_step();
    cycle++;
    if (cycle > edge_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d edges", test_name, edge_limit));
      finish_bench();
    end
    drive_core_reset();
    check_reset_rules();
    monitor_predictions();
    monitor_llc_requests();
    drive_llc_credit();
    drive_llc_response();
    drive_fetch();
    drive_evictions();
    drive_misses();
    drive_scan();
    if (window_open) window_edges++;
  endfunction

  // Drive random scan inputs, which functional mode must ignore
  // scan_out is left unjudged: it is zero in the RTL but carries the
  // stitched chains in a netlist, and this bench runs on both.
  function automatic void drive_scan();
    scan_in = 9'($urandom);
  endfunction

  // Apply and release the core reset
  function automatic void drive_core_reset();
    if (core_hold_request > 0 && core_rst_n) begin
      core_rst_n = 1'b0;
      core_fall_edge = cycle;
      core_hold = core_hold_request;
      core_hold_request = 0;
      core_running = 1'b0;
      core_resets++;
      llc.reset();
      rsp_beat_last = 1'b0;
      foreach (lookup_probes[i]) begin
        if (lookup_probes[i] != null) lookup_probes[i].done = 1'b1;
      end
      lookup_edges.delete();
      lookup_addresses.delete();
      lookup_probes.delete();
      note("core reset asserted");
    end else if (!core_rst_n && cycle >= core_fall_edge + core_hold) begin
      core_rst_n = 1'b1;
      core_rise_edge = cycle;
      if (llc_slow_reset) llc_release_edge = cycle + CLEAR_WALK_CYCLES;
    end
  endfunction

  // Ports refuse transfers during reset and the clear walk
  function automatic void check_reset_rules();
    bit acting;
    acting = cycle >= core_fall_edge + 4;
    if (!core_running && core_rst_n && cycle > core_rise_edge && evict_ready === 1'b1) begin
      longint walk;
      walk = cycle - core_rise_edge;
      core_running = 1'b1;
      ready_edge = cycle;
      epoch++;
      on_ready();
      note($sformatf("core ready %0d edges after core_rst_n rose", walk));
      if (walk > walk_cycles_max) walk_cycles_max = int'(walk);
      if (walk < CLEAR_WALK_CYCLES || walk > CLEAR_WALK_CYCLES + 8)
        fail($sformatf("clear walk took %0d edges from core_rst_n rising, expected %0d to %0d",
                       walk, CLEAR_WALK_CYCLES, CLEAR_WALK_CYCLES + 8));
      if (icm_at_ready) begin
        miss_queue.push_front({36'h7_1234_5678, 12'h040});
        icm_at_ready = 1'b0;
      end
    end
    if (llc_quiet_expected && acting && (llc_req_valid !== 1'b0 || llc_rsp_credit !== 1'b0))
      fail($sformatf("llc_req_valid %b and llc_rsp_credit %b before STATUS reads the walk done",
                     llc_req_valid, llc_rsp_credit));
    if (!core_running && acting) begin
      if (pred_valid !== 1'b0) fail("pred_valid is not low during reset or the clear walk");
      if (evict_ready !== 1'b0) fail("evict_ready is not low during reset or the clear walk");
      if (llc_req_valid !== 1'b0) fail("llc_req_valid is not low during reset or the clear walk");
      if (llc_rsp_credit !== 1'b0) fail("llc_rsp_credit is not low during reset or the clear walk");
    end
    if (core_running) begin
      if ($isunknown({pred_valid, evict_ready, llc_req_valid, llc_rsp_credit}))
        fail("a control output of the core side is unknown");
    end
  endfunction

  // Bench state after the clear walk
  function automatic void on_ready();
    foreach (tracked[i]) begin
      tracked[i] = 0;
      tracked_exact[i] = 1'b1;
    end
    entries_written = 0;
    reads_seen = 0;
    ctrl_model = '0;
    base_model = '0;
    spilled_regions.delete();
    miss_regions.delete();
    spill_regions.delete();
    miss_count.delete();
    group_claims.delete();
    merge_since_write.delete();
    reads_since_write.delete();
    directed_read_region.delete();
    foreach (fetch_pool[b]) fetch_pool[b].delete();
  endfunction

  // Predictions

  function automatic void monitor_predictions();
    if (cycle >= core_fall_edge && cycle < core_fall_edge + 4) return;
    if (pred_valid === 1'b1 && core_running) begin
      if (lookup_edges.size() == 0 || lookup_edges[0] != cycle - LOOKUP_LATENCY) begin
        fail($sformatf("pred_valid with no lookup taken %0d edges earlier", LOOKUP_LATENCY));
      end else begin
        bit [47:0] address;
        btb_probe probe;
        void'(lookup_edges.pop_front());
        address = lookup_addresses.pop_front();
        probe = lookup_probes.pop_front();
        note_latency(LOOKUP_LATENCY, address);
        check_prediction(address, probe);
      end
    end
    while (lookup_edges.size() != 0 && cycle - lookup_edges[0] >= LOOKUP_LATENCY) begin
      btb_probe probe;
      fail($sformatf("no prediction %0d edges after the lookup at edge %0d of %012h",
                     LOOKUP_LATENCY, lookup_edges[0], lookup_addresses[0]));
      note_latency(int'(cycle - lookup_edges[0]) + 1, lookup_addresses[0]);
      void'(lookup_edges.pop_front());
      void'(lookup_addresses.pop_front());
      probe = lookup_probes.pop_front();
      if (probe != null) probe.done = 1'b1;
    end
  endfunction

  function automatic void note_latency(int latency, bit [47:0] address);
    if (latency > latency_max) latency_max = latency;
    if (latency > bank_latency_max[address[7:5]]) bank_latency_max[address[7:5]] = latency;
    bank_lookups[address[7:5]]++;
    if (window_open) window_predictions++;
  endfunction

  // Every hit way must be a known entry that fits the fetch address
  function automatic void check_prediction(bit [47:0] address, btb_probe probe);
    bit [63:0] way[2];
    way[0] = pred_entry0;
    way[1] = pred_entry1;
    if ($isunknown(pred_hit)) begin
      fail($sformatf("pred_hit is unknown for the lookup of %012h", address));
      return;
    end
    for (int w = 0; w < 2; w++) begin
      if (pred_hit[w]) begin
        if ($isunknown(way[w])) begin
          fail($sformatf("way %0d hit with unknown bits for %012h", w, address));
        end else if (!pred_fits_fetch(address, way[w])) begin
          fail($sformatf("way %0d entry %016h has offset %03h, which does not fit fetch address %012h",
                         w, way[w], way[w][63:52], address));
        end else if (!known.known(pred_key(address, way[w]), epoch)) begin
          fail($sformatf("way %0d returns pc %012h target %012h type %0d conf %0d, which was never taken or returned since the last reset",
                         w, pred_pc(address, way[w]), way[w][47:0], way[w][49:48], way[w][51:50]));
        end
      end else if (way[w] !== '0) begin
        fail($sformatf("pred_entry%0d is %016h without a hit", w, way[w]));
      end
    end
    if (pred_hit != 2'b00) tracked[CNT_LOOKUP_HITS]++;
    if (probe == null) return;
    probe.done = 1'b1;
    probe.taken = 1'b1;
    probe.lookup_cycle = cycle - LOOKUP_LATENCY;
    probe.hit = pred_hit;
    probe.way0 = pred_entry0;
    probe.way1 = pred_entry1;
    case (probe.check)
      PROBE_PRESENT:
        if (!probe.found())
          fail($sformatf("lookup of %012h misses the expected entry %016h (hit %b, ways %016h %016h)",
                         address, probe.expected, pred_hit, pred_entry0, pred_entry1));
      PROBE_ABSENT:
        if (probe.found())
          fail($sformatf("lookup of %012h returns entry %016h, which should be gone", address,
                         probe.expected));
      PROBE_NO_HIT:
        if (pred_hit != 2'b00)
          fail($sformatf("lookup of %012h hits (%b), expected no hit", address, pred_hit));
      default: ;
    endcase
  endfunction

  // LLC request channel

  function automatic void monitor_llc_requests();
    bit [47:0] address;
    if (cycle < llc_release_edge && llc_req_valid !== 1'b0)
      fail("an LLC request beat reached the LLC side while it was still in reset");
    if (!core_running) return;
    if (llc_req_valid !== 1'b1) begin
      if (llc.write_open) begin
        fail($sformatf("line write to %012h stopped after its first beat", llc.write_address));
        llc.write_open = 1'b0;
      end
      return;
    end
    if ($isunknown({llc_req_write, llc_req_addr})) begin
      fail("LLC request beat with unknown write flag or address");
      return;
    end
    address = llc_req_addr;
    if (trace_llc) note($sformatf("request %0s %012h", choose(llc_req_write, "write", "read"), address));
    request_edges.push_back(cycle);
    request_writes.push_back(llc_req_write);
    request_addresses.push_back(address);

    // Spend one request credit
    if (llc.beats_taken + 1 > REQUEST_CREDITS + llc.credits_returned)
      fail($sformatf("LLC request beat to %012h without a request credit (%0d beats, %0d credits returned)",
                     address, llc.beats_taken, llc.credits_returned));
    llc.beats_taken++;
    llc.owe_credit(cycle);
    if (address[47:14] != base_model)
      fail($sformatf("LLC request address %012h lies outside the reserved area at base %09h",
                     address, {base_model, 14'h0}));

    // Second beat of a line write
    if (llc.write_open) begin
      if (!llc_req_write || address != llc.write_address) begin
        fail($sformatf("line write to %012h not followed by its second beat (got write %0b address %012h)",
                       llc.write_address, llc_req_write, address));
        llc.write_open = 1'b0;
        return;
      end
      llc.write_open = 1'b0;
      complete_write(address, {llc_req_data, llc.write_half0});
      return;
    end

    // First beat of a line write
    if (llc_req_write) begin
      if (llc.beats_taken - 1 + 2 > REQUEST_CREDITS + llc.credits_returned)
        fail($sformatf("line write to %012h started with fewer than two request credits", address));
      llc.write_open = 1'b1;
      llc.write_address = address;
      llc.write_half0 = llc_req_data;
      return;
    end

    // Group read or merge read
    if (llc_req_data !== '0) fail($sformatf("read of %012h carries non-zero data", address));
    begin
      btb_read read;
      read = llc.add_read(address, cycle);
      read.epoch = epoch;
      classify_read(read);
      read_log.push_back(read);
    end
    reads_seen++;
    if (llc.outstanding_reads() > outstanding_max) outstanding_max = llc.outstanding_reads();
    if (llc.outstanding_reads() > STAGING_LINES)
      fail($sformatf("%0d reads outstanding, more than the %0d staging lines",
                     llc.outstanding_reads(), STAGING_LINES));
  endfunction

  // A group read needs a miss in a region of its line, and a merge read a region of its line
  // on the spill path with no merge read of that line since its last write
  function automatic void classify_read(btb_read read);
    bit [13:0] line;
    int claims;
    line = read.address[13:0];
    claims = group_claims.exists(line) ? group_claims[line] : 0;
    read.may_group = miss_count.exists(line) && miss_count[line] > claims;
    read.may_merge = spill_regions.exists(line) && !(merge_since_write.exists(line) && merge_since_write[line]);
    if (directed_read_region.exists(read.address))
      read.miss_candidates.push_back(directed_read_region[read.address]);
    else if (miss_regions.exists(line))
      read.miss_candidates = miss_regions[line];
    if (read.may_group && !read.may_merge) group_claims[line] = claims + 1;
    if (read.may_merge && !read.may_group) merge_since_write[line] = 1'b1;
    reads_since_write[line] = (reads_since_write.exists(line) ? reads_since_write[line] : 0) + 1;
    if (!read.may_group && !read.may_merge)
      fail($sformatf("read of %012h with neither a miss nor a spilled region of that line number pending",
                     read.address));
  endfunction

  function automatic void note_spill_region(bit [35:0] region);
    bit [35:0] seen[$];
    if (spill_regions.exists(region[13:0])) begin
      seen = spill_regions[region[13:0]];
      foreach (seen[i]) if (seen[i] == region) return;
    end
    spill_regions[region[13:0]].push_back(region);
  endfunction

  // A complete line write: well formed, at the right address, and made of known entries. A
  // write that follows a read of its line may be a merge with the line that the read saw.
  function automatic void complete_write(bit [47:0] address, bit [511:0] line);
    btb_entry entries[$];
    bit [35:0] common[$];
    bit [35:0] region;
    bit [13:0] check;
    bit [511:0] old_line;
    string problem;
    bit used[2];
    int split;
    bit [13:0] number;
    bit after_read;
    number = address[13:0];
    old_line = llc.line_at(address);
    after_read = reads_since_write.exists(number) && reads_since_write[number] != 0;
    reads_since_write[number] = 0;
    merge_since_write[number] = 1'b0;
    tracked[CNT_LINES_WRITTEN]++;
    write_addresses.push_back(address);
    write_lines.push_back(line);
    write_old_lines.push_back(old_line);
    write_regions.push_back('0);
    write_edges.push_back(cycle - 1);
    write_epochs.push_back(epoch);
    write_splits.push_back(-1);
    llc.memory[address] = line;
    split = -1;
    for (int h = 0; h < 2; h++) begin
      problem = half_format_error(line[256*h+:256]);
      if (problem != "") begin
        fail($sformatf("line write to %012h, half %0d: %s", address, h, problem));
        return;
      end
      used[h] = line[256*h+:3] != 3'd0;
    end
    if (!used[0] && !used[1]) begin
      fail($sformatf("line write to %012h holds no entries", address));
      return;
    end
    if (used[0] && used[1] && line[FIRST_BIT] == line[256+FIRST_BIT])
      fail($sformatf("line write to %012h marks %0s half as filled first", address,
                     choose(line[FIRST_BIT], "each", "neither")));
    if (used[0] != used[1] && !line[256*int'(used[1])+FIRST_BIT])
      fail($sformatf("line write to %012h does not mark its only half as filled first", address));

    // Find the region from the check value and the known entries
    check = line_check(line);
    decode_line(line, {22'h0, number}, entries);
    foreach (entries[i]) begin
      bit [35:0] regions[$];
      bit [35:0] kept[$];
      known.regions_of(entries[i], check, epoch, regions);
      if (regions.size() == 0) begin
        fail($sformatf("line write to %012h, entry %0d (offset %03h type %0d conf %0d target or delta %012h) is not a known entry of a region with line bits %04h and check value %04h",
                       address, i, entries[i].pc[11:0], entries[i].branch_type,
                       entries[i].confidence, entries[i].target, number, check));
        return;
      end
      if (i == 0) begin
        common = regions;
      end else begin
        foreach (common[j]) begin
          foreach (regions[k]) begin
            if (regions[k] == common[j]) begin
              kept.push_back(common[j]);
              break;
            end
          end
        end
        common = kept;
      end
    end
    if (common.size() == 0) begin
      fail($sformatf("line write to %012h mixes entries of different regions", address));
      return;
    end
    region = common[0];
    write_regions[write_regions.size() - 1] = region;
    decode_line(line, region, entries);
    foreach (entries[i]) begin
      if (entries[i].far_encoded && entries[i].near())
        fail($sformatf("line write to %012h holds near target %012h of pc %012h as a far pair",
                       address, entries[i].target, entries[i].pc));
    end

    // Count only the group's own entries of a write that merged an old line
    if (after_read) begin
      split = merge_split(line, old_line, region);
      write_splits[write_splits.size() - 1] = split;
    end
    entries_written += (split > 0) ? split : entries.size();
    foreach (spilled_regions[i]) begin
      if (spilled_regions[i] == region) begin
        spilled_regions.delete(i);
        break;
      end
    end
    spilled_regions.push_back(region);
    if (spilled_regions.size() > 64) void'(spilled_regions.pop_front());
  endfunction

  // Entries that a logged write took from its own group, without those merged from the old line
  function automatic int group_entries(int position);
    if (write_splits[position] > 0) return write_splits[position];
    return line_entries(write_lines[position]);
  endfunction

  // Return request credits
  function automatic void drive_llc_credit();
    llc_req_credit = 1'b0;
    if (core_running && cycle >= llc_release_edge) llc_req_credit = llc.credit_pulse(cycle);
  endfunction

  // LLC response channel

  function automatic void drive_llc_response();
    bit [255:0] data;
    btb_read read;
    bit beat;
    beat = 1'b0;
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (core_running && cycle >= llc_release_edge) begin
      if (cycle > ready_edge && llc_rsp_credit !== rsp_beat_last)
        fail($sformatf("llc_rsp_credit is %b, but a beat was %0staken at the previous edge",
                       llc_rsp_credit, choose(rsp_beat_last, "", "not ")));
      beat = llc.response_beat(cycle, data, read);
      if (beat && trace_llc) note($sformatf("response beat %0d of %012h", read.beats_sent - 1, read.address));
      if (beat && read.beats_sent == 1) on_line_returned(read);
      if (beat && read.beats_sent == 2 && fetch_window_armed && read.address == fetch_window_line) begin
        fetch_window_armed = 1'b0;
        fetch_window_from = cycle + fetch_window_delay;
        fetch_window_until = fetch_window_from + fetch_window_length;
      end
      if (llc_rsp_credit === 1'b1) llc.response_credits++;
      if (llc.response_credits > RESPONSE_CREDITS)
        fail("the block returned more response credits than beats it took");
    end
    rsp_beat_last = beat;
    llc_rsp_valid = beat;
    llc_rsp_data = data;
  endfunction

  // Entries of a returned line become known under every region that could have read it.
  // A merge read installs nothing, but its entries may come back in the merged write.
  function automatic void on_line_returned(btb_read read);
    bit [35:0] candidates[$];
    bit [13:0] number;
    number = read.address[13:0];
    if (read.may_group) candidates = read.miss_candidates;
    if (read.may_merge && spill_regions.exists(number)) begin
      bit [35:0] spilled[$];
      spilled = spill_regions[number];
      foreach (spilled[i]) candidates.push_back(spilled[i]);
    end
    foreach (candidates[i]) begin
      btb_entry entries[$];
      if (!line_accepted(read.line, candidates[i])) continue;
      decode_line(read.line, candidates[i], entries);
      foreach (entries[j]) begin
        known.add(entries[j], epoch);
        if (!read.may_group) continue;
        fetch_pool[entries[j].bank()].push_back(entries[j].pc);
        if (fetch_pool[entries[j].bank()].size() > 64) void'(fetch_pool[entries[j].bank()].pop_front());
      end
      if (read.may_group && entries.size() != 0) note_spill_region(candidates[i]);
    end
  endfunction

  // Fetch, eviction and miss drivers

  function automatic void drive_fetch();
    bit valid;
    bit [47:0] address;
    btb_probe probe;
    valid = 1'b0;
    probe = null;
    address = random48();
    if (fetch_hold) begin
      valid = 1'b1;
      address = fetch_hold_address;
    end else if (cycle >= fetch_window_from && cycle < fetch_window_until) begin
      valid = (cycle - fetch_window_from) % fetch_window_period == 0;
      address = fetch_window_address;
      if (cycle == fetch_window_from) begin
        probe = fetch_window_probe;
        fetch_window_probe = null;
      end
    end else if (probe_queue.size() != 0 && probe_queue[0].start_edge <= cycle) begin
      probe = probe_queue.pop_front();
      valid = 1'b1;
      address = probe.address;
    end else if (traffic && random_percent() < traffic_fetch_percent) begin
      valid = 1'b1;
      address = traffic_fetch_address();
    end else if (reset_stimulus && !core_running) begin
      valid = 1'b1;
    end
    fetch_valid = valid;
    fetch_addr = address;
    if (valid && core_running) begin
      lookup_edges.push_back(cycle);
      lookup_addresses.push_back(address);
      lookup_probes.push_back(probe);
      tracked[CNT_LOOKUPS]++;
    end else if (probe != null) begin
      probe.done = 1'b1;
      if (probe.check == PROBE_PRESENT) fail($sformatf("probe of %012h was not taken", address));
    end
  endfunction

  function automatic void drive_evictions();
    btb_eviction lane0;
    btb_eviction lane1;
    lane0 = null;
    lane1 = null;
    if (traffic) begin
      traffic_refill();
      lane0 = traffic_offer[0];
      lane1 = traffic_offer[1];
    end else if (evict_queue.size() != 0) begin
      if (lane1_alone && random_percent() < 30) begin
        lane1 = evict_queue[0];
      end else begin
        lane0 = evict_queue[0];
        if (evict_queue.size() > 1) lane1 = evict_queue[1];
      end
    end else if (reset_stimulus && !core_running) begin
      lane0 = make_eviction(random_entry(random48(), 0), '0);
    end
    evict_valid = {lane1 != null, lane0 != null};
    evict_entry0 = {$urandom, random48(), random48()};
    evict_entry1 = {$urandom, random48(), random48()};
    if (lane0 != null) evict_entry0 = lane0.entry.evict_word(lane0.reserved);
    if (lane1 != null) evict_entry1 = lane1.entry.evict_word(lane1.reserved);
    if (!core_running) return;
    if (evict_ready !== 1'b1) begin
      ready_low_cycles++;
      return;
    end

    // Both lanes are taken, lane 0 first
    if (lane0 != null) take_eviction(lane0);
    if (lane1 != null) take_eviction(lane1);
    if (traffic) begin
      traffic_offer[0] = null;
      traffic_offer[1] = null;
    end else begin
      if (lane0 != null) void'(evict_queue.pop_front());
      if (lane1 != null) void'(evict_queue.pop_front());
    end
  endfunction

  function automatic void take_eviction(btb_eviction eviction);
    eviction.taken_edge = cycle;
    tracked[CNT_EVICTS_TAKEN]++;
    if (window_open) window_evictions++;
    if (ctrl_write_pending) tracked_exact[CNT_EVICTS_DISCARDED] = 1'b0;
    if (eviction.reserved != '0 || !(ctrl_model[0] || ctrl_write_pending)) begin
      tracked[CNT_EVICTS_DISCARDED]++;
      return;
    end
    known.add(eviction.entry, epoch);
    note_spill_region(eviction.entry.region());
  endfunction

  function automatic void drive_misses();
    bit valid;
    bit [47:0] address;
    valid = 1'b0;
    address = random48();
    if (miss_queue.size() != 0) begin
      valid = 1'b1;
      address = miss_queue.pop_front();
    end else if (traffic && traffic_match_period != 0 && cycle % traffic_match_period == 0 &&
                 spilled_regions.size() != 0) begin
      valid = 1'b1;
      address = {spilled_regions.pop_back(), 12'($urandom)};
    end else if (traffic && traffic_other_period != 0 && cycle % traffic_other_period == 3) begin
      valid = 1'b1;
      address = {4'hd, 32'($urandom), 12'($urandom)};
    end else if (reset_stimulus && !core_running && cycle % 5 == 0) begin
      valid = 1'b1;
    end
    icm_valid = valid;
    icm_addr = address;
    if (valid) remember_miss(address[47:12]);
    if (valid && core_running && (ctrl_model[1] || ctrl_write_pending)) begin
      if (!miss_count.exists(address[25:12])) miss_count[address[25:12]] = 0;
      miss_count[address[25:12]]++;
    end
  endfunction

  function automatic void remember_miss(bit [35:0] region);
    if (miss_regions.exists(region[13:0])) begin
      bit [35:0] seen[$];
      seen = miss_regions[region[13:0]];
      foreach (seen[i]) if (seen[i] == region) return;
    end
    miss_regions[region[13:0]].push_back(region);
  endfunction

  // Generated traffic

  function automatic bit [35:0] new_live_region();
    bit [35:0] region;
    region_serial++;
    region = {4'h3, 18'($urandom), 14'(region_serial * 613 + 5)};
    return region;
  endfunction

  function automatic void traffic_start(int regions);
    live_regions.delete();
    for (int i = 0; i < regions; i++) live_regions.push_back(new_live_region());
    last_retire_edge = cycle;
    traffic_offer[0] = null;
    traffic_offer[1] = null;
    traffic = 1'b1;
  endfunction

  function automatic btb_eviction traffic_eviction();
    bit [35:0] region;
    bit [47:0] pc;
    btb_eviction eviction;
    if (traffic_rotate) begin
      rotate_index = (rotate_index + 1) % live_regions.size();
      region = live_regions[rotate_index];
    end else begin
      region = live_regions[$urandom_range(live_regions.size() - 1)];
    end
    pc = {region, region_offset(region, int'($urandom_range(47)))};
    eviction = make_eviction(random_entry(pc, traffic_far_percent), '0);
    if (random_percent() < traffic_reserved_percent) eviction.reserved = 12'($urandom) | 12'h800;
    return eviction;
  endfunction

  // Keep both lanes offered, and retire a live region now and then
  function automatic void traffic_refill();
    if (traffic_life != 0 && cycle - last_retire_edge >= traffic_life) begin
      void'(live_regions.pop_front());
      live_regions.push_back(new_live_region());
      last_retire_edge = cycle;
    end
    if (traffic_offer[0] == null && traffic_offer[1] != null) begin
      traffic_offer[0] = traffic_offer[1];
      traffic_offer[1] = null;
    end
    for (int i = 0; i < 2; i++) begin
      if (traffic_offer[i] == null && random_percent() < traffic_evict_percent)
        traffic_offer[i] = traffic_eviction();
    end
    if (traffic_offer[0] != null && traffic_offer[1] != null && random_percent() < traffic_single_percent) begin
      traffic_offer[1] = traffic_offer[0];
      traffic_offer[0] = null;
    end
  endfunction

  // Lookups walk the banks in turn, mostly at addresses that were filled
  function automatic bit [47:0] traffic_fetch_address();
    int bank;
    bit [47:0] address;
    bank = int'(cycle % 8);
    if (fetch_pool[bank].size() != 0 && random_percent() < 80) begin
      address = fetch_pool[bank][$urandom_range(fetch_pool[bank].size() - 1)];
      address[4:0] = 5'($urandom);
      return address;
    end
    address = {live_regions[$urandom_range(live_regions.size() - 1)], 12'($urandom)};
    address[7:5] = 3'(bank);
    return address;
  endfunction

  // Register-clock step

  function automatic void cfg_step();
    cfg_edge++;

    // Apply and release the register-port reset
    if (cfg_hold_request > 0 && cfg_rst_n) begin
      cfg_rst_n = 1'b0;
      cfg_fall_edge = cfg_edge;
      cfg_hold = cfg_hold_request;
      cfg_hold_request = 0;
      if (reg_current != null) begin
        reg_current.abandoned = 1'b1;
        reg_current.done = 1'b1;
        reg_current = null;
      end
      cfg_state = CFG_IDLE;
      cfg_req = 1'b0;
      note("register-port reset asserted");
    end else if (!cfg_rst_n && cfg_edge >= cfg_fall_edge + cfg_hold) begin
      cfg_rst_n = 1'b1;
      cfg_reset_seen = 1'b1;
    end
    if (!cfg_rst_n) begin
      if (cfg_edge >= cfg_fall_edge + 4 && (cfg_ack !== 1'b0 || cfg_rdata !== '0))
        fail("cfg_ack or cfg_rdata is not low during the register-port reset");
      return;
    end
    if (!cfg_reset_seen) return;
    if ($isunknown(cfg_ack)) begin
      fail("cfg_ack is unknown");
      return;
    end

    case (cfg_state)
      CFG_WAIT_ACK: begin
        cfg_wait++;
        if (cfg_ack === 1'b1) begin
          cfg_ack_data = cfg_rdata;
          reg_current.rdata = cfg_rdata;
          reg_current.ack_edge = cycle;
          if (!reg_current.write && $isunknown(cfg_rdata))
            fail($sformatf("read of %s returned unknown bits", register_name(reg_current.address)));
          cfg_req = 1'b0;
          cfg_state = CFG_WAIT_DROP;
        end else if (cfg_wait > 200) begin
          fail($sformatf("no acknowledge for the %s of %s after %0d register clocks",
                         choose(reg_current.write, "write", "read"), register_name(reg_current.address),
                         cfg_wait));
          cfg_req = 1'b0;
          reg_current.abandoned = 1'b1;
          reg_current.done = 1'b1;
          reg_current = null;
          cfg_state = CFG_IDLE;
        end
      end
      CFG_WAIT_DROP: begin
        cfg_wait++;
        if (cfg_ack === 1'b1) begin
          if (cfg_rdata !== cfg_ack_data) fail("cfg_rdata changed while cfg_ack was high");
          if (cfg_wait > 200) fail("cfg_ack stays high after cfg_req fell");
        end else begin
          finish_access(reg_current);
          reg_current = null;
          cfg_state = CFG_IDLE;
        end
      end
      default: begin
        if (cfg_ack !== 1'b0) fail("cfg_ack is high with no request");
      end
    endcase

    // Start the next access, or move the idle pins
    if (cfg_state == CFG_IDLE) begin
      if (reg_queue.size() != 0) begin
        reg_current = reg_queue.pop_front();
        reg_current.started = 1'b1;
        reg_current.request_edge = cycle;
        reg_current.epoch = epoch;
        reg_current.count_low = tracked[reg_current.address];
        cfg_req = 1'b1;
        cfg_write = reg_current.write;
        cfg_addr = reg_current.address;
        cfg_wdata = reg_current.wdata;
        cfg_wait = 0;
        cfg_state = CFG_WAIT_ACK;
      end else begin
        cfg_write = 1'($urandom);
        cfg_addr = 6'($urandom);
        cfg_wdata = $urandom;
      end
    end
  endfunction

  // Counters whose events show at the pins
  function automatic bit is_tracked(bit [5:0] address);
    return address == CNT_LOOKUPS || address == CNT_LOOKUP_HITS || address == CNT_EVICTS_TAKEN ||
           address == CNT_EVICTS_DISCARDED || address == CNT_LINES_WRITTEN;
  endfunction

  // Checks that hold for every completed access
  function automatic void finish_access(btb_reg_op op);
    bit [31:0] value;
    op.done = 1'b1;
    reg_accesses++;
    reg_access_cycles += cfg_wait;
    if (op.write) return;
    value = op.rdata;
    if ((value & ~read_mask(op.address)) != '0)
      fail($sformatf("read of %s returned %08h with unused bits set", register_name(op.address), value));
    if (!is_tracked(op.address) || !tracked_exact[op.address] || op.epoch != epoch) return;
    if (op.count_low > tracked[op.address]) return;
    if (longint'(value) < op.count_low || longint'(value) > tracked[op.address])
      fail($sformatf("%s read %0d, outside the %0d to %0d events seen at the pins during the access",
                     register_name(op.address), value, op.count_low, tracked[op.address]));
  endfunction

  // Sequencing helpers

  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_access(btb_reg_op op);
    reg_queue.push_back(op);
    while (!op.done) @(posedge core_clk);
  endtask

  task automatic reg_write(bit [5:0] address, bit [31:0] data);
    btb_reg_op op;
    op = make_reg_op(1'b1, address, data);
    if (address == REG_CTRL) ctrl_write_pending = 1'b1;
    reg_access(op);
    if (address == REG_CTRL) begin
      ctrl_model = data & 32'h3;
      ctrl_write_pending = 1'b0;
    end
    if (is_counter(address)) begin
      tracked[address] = 0;
      tracked_exact[address] = 1'b1;
    end
  endtask

  task automatic reg_read(bit [5:0] address, output bit [31:0] data);
    btb_reg_op op;
    op = make_reg_op(1'b0, address, 32'h0);
    reg_access(op);
    data = op.rdata;
  endtask

  task automatic reg_expect(bit [5:0] address, bit [31:0] expected, string context_text);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected)
      fail($sformatf("%s: %s reads %0d (%08h), expected %0d (%08h)", context_text,
                     register_name(address), value, value, expected, expected));
  endtask

  // Start a read and leave its checks to the register step
  function automatic void reg_read_background(bit [5:0] address);
    btb_reg_op op;
    op = make_reg_op(1'b0, address, 32'h0);
    reg_queue.push_back(op);
  endfunction

  task automatic core_reset(int hold);
    core_hold_request = hold;
    @(posedge core_clk);
    while (core_rst_n) @(posedge core_clk);
    while (!core_running) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    while (!core_running) @(posedge core_clk);
  endtask

  // Move the reserved area while the block is idle, and read it back
  task automatic set_base(bit [33:0] base);
    bit [31:0] saved;
    saved = ctrl_model;
    if (ctrl_model != 0) reg_write(REG_CTRL, 32'h0);
    wait_idle();
    reg_write(REG_BASE_LO, base[31:0]);
    reg_write(REG_BASE_HI, {30'h0, base[33:32]});
    base_model = base;
    reg_expect(REG_BASE_LO, base[31:0], "base written while idle");
    reg_expect(REG_BASE_HI, {30'h0, base[33:32]}, "base written while idle");
    wait_idle();
    if (saved != 0) reg_write(REG_CTRL, saved);
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    for (int i = 0; i < 60; i++) begin
      reg_read(REG_STATUS, status);
      if (status[1]) return;
    end
    fail($sformatf("STATUS.idle did not rise, last STATUS %08h", status));
  endtask

  // Wait for every stimulus and the LLC to drain, then for the block to go idle
  task automatic wait_quiet(int settle = 80);
    int waited;
    waited = 0;
    while (evict_queue.size() != 0 || probe_queue.size() != 0 || miss_queue.size() != 0 ||
           traffic || llc.outstanding_reads() != 0 || llc.write_open) begin
      @(posedge core_clk);
      waited++;
      if (waited == 3000) fail("stimulus or LLC responses did not drain");
      if (waited > 3000) break;
    end
    wait_idle();
    wait_edges(settle);
  endtask

  // Round-trip a mixed group through the model's own line codec
  function automatic void check_codec();
    btb_entry group[$];
    btb_entry decoded[$];
    bit [35:0] region;
    bit [511:0] line;
    region = 36'h5_a5a5_a5a5;
    for (int i = 0; i < 9; i++) group.push_back(random_entry({region, 12'(i * 96 + 7)}, i % 3 == 0 ? 100 : 0));
    line = pack_line(group, region);
    decode_line(line, region, decoded);
    if (half_format_error(line[255:0]) != "" || half_format_error(line[511:256]) != "" ||
        !line_matches_region(line, region) || decoded.size() != group.size())
      fail("the reference line codec does not round-trip a group");
    foreach (decoded[i]) begin
      if (i < group.size() && decoded[i].key() != group[i].key())
        fail($sformatf("the reference line codec changed %s into %s", group[i].image(),
                       decoded[i].image()));
    end
  endfunction

  task automatic power_on();
    note($sformatf("test %s, seed %0d, core clock %0.4f ns, register clock %0.3f ns", test_name,
                   seed, core_period_ns, cfg_period_ns));
    cfg_hold_request = 0;
    core_fall_edge = 1;
    core_hold = 10;
    cfg_fall_edge = 0;
    cfg_hold = 5;
    check_codec();
    wait_ready();
    check_reset_values("after power-on reset");
  endtask

  // Configuration and counters read zero after a core reset
  task automatic check_reset_values(string context_text);
    reg_expect(REG_CTRL, 32'h0, context_text);
    reg_expect(REG_STATUS, 32'h3, context_text);
    reg_expect(REG_BASE_LO, 32'h0, context_text);
    reg_expect(REG_BASE_HI, 32'h0, context_text);
    for (int a = CNT_FIRST; a <= CNT_LAST; a++) begin
      if (a == CNT_LOOKUPS || a == CNT_LOOKUP_HITS || a == CNT_EVICTS_TAKEN ||
          a == CNT_EVICTS_DISCARDED)
        reg_expect(6'(a), 32'(tracked[a]), context_text);
      else
        reg_expect(6'(a), 32'h0, context_text);
    end
  endtask

  task automatic setup(bit [33:0] base, bit [31:0] ctrl);
    set_base(base);
    reg_write(REG_CTRL, ctrl);
    reg_expect(REG_CTRL, ctrl & 32'h3, "control written");
  endtask

  // Bounds on the read counters from the reads and writes of this epoch. A merge read is
  // followed by its merged write as the next write of its line, so between two writes of one
  // line at most one read is a merge read, and after the last write none is.
  function automatic void read_bounds(output longint low[4], output longint high[4]);
    int next_write[int];
    int intervals[string][$];
    for (int k = 0; k < 4; k++) begin
      low[k] = 0;
      high[k] = 0;
    end
    foreach (read_log[r]) begin
      int found;
      found = -1;
      if (read_log[r].epoch != epoch) continue;
      for (int w = 0; w < write_addresses.size(); w++) begin
        if (write_epochs[w] != epoch || write_addresses[w] != read_log[r].address) continue;
        if (write_edges[w] > read_log[r].issue_edge) begin
          found = w;
          break;
        end
      end
      intervals[$sformatf("%012h:%0d", read_log[r].address, found)].push_back(r);
      next_write[r] = found;
    end
    foreach (intervals[key]) begin
      int members[$];
      int write_index;
      int definite_merges;
      int ambiguous;
      longint install_low;
      longint install_high;
      longint install_most;
      members = intervals[key];
      write_index = -1;
      definite_merges = 0;
      ambiguous = 0;
      install_low = 0;
      install_high = 0;
      install_most = 0;
      foreach (members[m]) begin
        btb_read read;
        int entries_low;
        int entries_high;
        int rejected_low;
        int rejected_high;
        bit rejected_merge;
        read = read_log[members[m]];
        write_index = next_write[members[m]];
        entries_low = SLOTS_PER_LINE;
        entries_high = 0;
        rejected_low = 1;
        rejected_high = 0;
        foreach (read.miss_candidates[c]) begin
          bit accepted;
          accepted = line_accepted(read.line, read.miss_candidates[c]);
          entries_low = min_int(entries_low, accepted ? line_entries(read.line) : 0);
          entries_high = max_int(entries_high, accepted ? line_entries(read.line) : 0);
          rejected_low = min_int(rejected_low, accepted ? 0 : 1);
          rejected_high = max_int(rejected_high, accepted ? 0 : 1);
        end
        if (read.miss_candidates.size() == 0) begin
          entries_low = 0;
          rejected_low = 0;
          rejected_high = 1;
        end
        rejected_merge = 1'b0;
        if (write_index >= 0) rejected_merge = !line_accepted(read.line, write_regions[write_index]);
        if (read.may_merge && !read.may_group) begin
          definite_merges++;
          low[1]++;
          high[1]++;
          low[3] += rejected_merge;
          high[3] += rejected_merge;
          if (write_index < 0)
            fail($sformatf("merge read of %012h at edge %0d with no line write after it", read.address,
                           read.issue_edge));
        end else if (read.may_group && (!read.may_merge || write_index < 0)) begin
          low[0]++;
          high[0]++;
          low[2] += entries_low;
          high[2] += entries_high;
          low[3] += rejected_low;
          high[3] += rejected_high;
        end else begin
          ambiguous++;
          high[0]++;
          high[1]++;
          install_low += entries_low;
          install_high += entries_high;
          install_most = max_int(install_most, entries_high);
          low[3] += min_int(rejected_low, rejected_merge);
          high[3] += max_int(rejected_high, rejected_merge);
        end
      end
      if (definite_merges > 1)
        fail($sformatf("%0d merge reads of line %s before one write", definite_merges, key));
      if (ambiguous == 0) continue;

      // One ambiguous read at most is the merge read, none when a definite one exists
      if (definite_merges != 0) begin
        low[0] += ambiguous;
        high[1] -= ambiguous;
        low[2] += install_low;
        high[2] += install_high;
      end else begin
        low[0] += ambiguous - 1;
        high[1] -= ambiguous - 1;
        low[2] += max_int(0, install_low - install_most);
        high[2] += install_high;
      end
    end
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  // Counter values against what the pins showed, once the block is quiet
  task automatic check_counters(string context_text);
    bit [31:0] value[64];
    longint supplied;
    longint low[4];
    longint high[4];
    longint seen[4];
    string names[4];
    for (int a = CNT_FIRST; a <= CNT_LAST; a++) reg_read(6'(a), value[a]);
    foreach (tracked[a]) begin
      if (!is_tracked(6'(a)) || !tracked_exact[a]) continue;
      if (longint'(value[a]) != tracked[a])
        fail($sformatf("%s: %s reads %0d, the pins showed %0d", context_text, register_name(6'(a)),
                       value[a], tracked[a]));
    end
    supplied = longint'(value[CNT_EVICTS_TAKEN]) - value[CNT_EVICTS_DISCARDED] +
               value[CNT_VICTIMS] - value[CNT_VICTIMS_DROPPED] - value[CNT_ENTRIES_DROPPED];
    if (entries_written > supplied)
      fail($sformatf("%s: %0d entries written to the LLC, more than the %0d that evictions and victims supplied",
                     context_text, entries_written, supplied));
    if (value[CNT_VICTIMS_DROPPED] > value[CNT_VICTIMS])
      fail($sformatf("%s: VICTIMS_DROPPED %0d above VICTIMS %0d", context_text,
                     value[CNT_VICTIMS_DROPPED], value[CNT_VICTIMS]));

    // Reads split into group reads and merge reads, within the bounds that the pins allow
    if (longint'(value[CNT_GROUP_READS]) + value[CNT_LINES_MERGED] != reads_seen)
      fail($sformatf("%s: GROUP_READS %0d plus LINES_MERGED %0d differ from the %0d reads at the pins",
                     context_text, value[CNT_GROUP_READS], value[CNT_LINES_MERGED], reads_seen));
    read_bounds(low, high);
    seen[0] = value[CNT_GROUP_READS];
    seen[1] = value[CNT_LINES_MERGED];
    seen[2] = longint'(value[CNT_INSTALLS]) + value[CNT_INSTALLS_DROPPED];
    seen[3] = value[CNT_LINES_REJECTED];
    names = '{"GROUP_READS", "LINES_MERGED", "INSTALLS plus INSTALLS_DROPPED", "LINES_REJECTED"};
    for (int k = 0; k < 4; k++) begin
      if (seen[k] < low[k] || seen[k] > high[k])
        fail($sformatf("%s: %s is %0d, outside the %0d to %0d that the reads allow", context_text,
                       names[k], seen[k], low[k], high[k]));
    end
    note($sformatf("%s: counters lookups %0d hits %0d evictions %0d discarded %0d victims %0d/%0d dropped, lines %0d, entries dropped %0d, merged %0d, group reads %0d, misses dropped %0d, rejected %0d, installs %0d, installs dropped %0d",
                   context_text, value[CNT_LOOKUPS], value[CNT_LOOKUP_HITS], value[CNT_EVICTS_TAKEN],
                   value[CNT_EVICTS_DISCARDED], value[CNT_VICTIMS], value[CNT_VICTIMS_DROPPED],
                   value[CNT_LINES_WRITTEN], value[CNT_ENTRIES_DROPPED], value[CNT_LINES_MERGED],
                   value[CNT_GROUP_READS], value[CNT_MISSES_DROPPED], value[CNT_LINES_REJECTED],
                   value[CNT_INSTALLS], value[CNT_INSTALLS_DROPPED]));
  endtask

  // Read one counter and compare it with an expected change
  task automatic expect_counter_delta(bit [5:0] address, bit [31:0] baseline, int delta,
                                      string context_text);
    reg_expect(address, baseline + 32'(delta), context_text);
  endtask

  task automatic read_counters(output bit [31:0] value[64]);
    for (int a = CNT_FIRST; a <= CNT_LAST; a++) reg_read(6'(a), value[a]);
  endtask

  // Directed groups

  // Directed regions differ in region[5:0], so their sets never meet
  function automatic bit [35:0] directed_region(int index);
    return {15'h1a2b, 7'h35 ^ 7'(index), 8'(index * 5 + 1), 6'(index)};
  endfunction

  // Twelve near branches with distinct pc[9:5], one bank and set each
  function automatic void spread_group(bit [35:0] region, int salt, output btb_entry group[$]);
    group.delete();
    for (int i = 0; i < SLOTS_PER_LINE; i++) begin
      bit [11:0] offset;
      offset = {2'($urandom), 5'((i * 11 + salt) % 32), 5'($urandom)};
      group.push_back(random_entry({region, offset}, 0));
    end
  endfunction

  // Eight branches in bank 0 filling both ways of four sets, then four of them again
  function automatic void crowded_group(bit [35:0] region, output btb_entry group[$],
                                        output btb_entry final_entries[$]);
    group.delete();
    final_entries.delete();
    for (int i = 0; i < 8; i++) begin
      bit [11:0] offset;
      offset = {1'b0, 1'(i / 4), 2'(i % 4), 3'b000, 5'($urandom)};
      group.push_back(random_entry({region, offset}, 0));
    end
    for (int i = 0; i < 4; i++) begin
      btb_entry again;
      again = random_entry(group[2*i].pc, 0);
      again.branch_type = ~group[2*i].branch_type;
      group.push_back(again);
    end
    for (int i = 0; i < 8; i++) final_entries.push_back(i % 2 == 0 && i < 8 ? group[8 + i/2] : group[i]);
  endfunction

  // Regions for one-entry groups that only push others out of the CAM
  int filler_serial = 0;

  // Filter sets that the fillers leave alone, so that a directed region stays learned
  bit protected_sets[bit [7:0]];

  function automatic btb_entry filler_entry();
    bit [35:0] region;
    do begin
      filler_serial++;
      region = {4'hb, 18'(filler_serial * 40503), 14'(filler_serial * 8191 + 3)};
    end while (protected_sets.exists(region[7:0]));
    return random_entry({region, 12'h5a0}, 0);
  endfunction

  // Pace the fillers so that each reclaimed group is written before the next, because
  // one-entry groups that close above the outgoing threshold are dropped.
  task automatic push_out_open_groups();
    for (int i = 0; i < CAM_REGIONS; i++) begin
      btb_entry filler[$];
      filler.push_back(filler_entry());
      offer_entries(filler);
      wait_edges(6);
    end
  endtask

  // Twelve near branches with distinct pc[9:5], none in the given bank
  function automatic void spread_group_avoiding(bit [35:0] region, int bank, output btb_entry group[$]);
    int values[$];
    group.delete();
    for (int v = 0; v < 32; v++) if (v % 8 != bank) values.push_back(v);
    for (int i = 0; i < SLOTS_PER_LINE; i++) begin
      bit [11:0] offset;
      offset = {2'($urandom), 5'(values[2*i]), 5'($urandom)};
      group.push_back(random_entry({region, offset}, 0));
    end
  endfunction

  function automatic bit [47:0] line_address(bit [35:0] region);
    return {base_model, region[13:0]};
  endfunction

  task automatic offer_entries(btb_entry entries[$], bit [11:0] reserved = '0);
    int waited;
    btb_eviction last;
    foreach (entries[i]) begin
      last = make_eviction(entries[i], reserved);
      evict_queue.push_back(last);
    end
    waited = 0;
    while (evict_queue.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited == 2000) begin
        fail("offered evictions were not taken");
        evict_queue.delete();
      end
    end
  endtask

  // Wait for the line write of a region that follows log position start
  task automatic wait_write(bit [35:0] region, int start, int timeout, output int position);
    int waited;
    position = -1;
    waited = 0;
    while (position < 0 && waited < timeout) begin
      for (int i = start; i < write_addresses.size(); i++) begin
        if (write_addresses[i] == line_address(region)) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        @(posedge core_clk);
        waited++;
      end
    end
    if (position < 0) fail($sformatf("no line write of region %09h within %0d edges", region, timeout));
  endtask

  // The line holds exactly the expected entries
  function automatic void check_line_exact(bit [511:0] line, bit [35:0] region,
                                           btb_entry expected[$], string context_text);
    btb_entry entries[$];
    int counts[entry_key_t];
    int slots;
    decode_line(line, region, entries);
    slots = 0;
    foreach (expected[i]) begin
      counts[expected[i].key()]++;
      slots += slots_needed(expected[i]);
    end
    if (line_slots(line) != slots)
      fail($sformatf("%s: line uses %0d slots, expected %0d", context_text, line_slots(line), slots));
    if (!line_matches_region(line, region))
      fail($sformatf("%s: line check bits do not match region %09h", context_text, region));
    foreach (entries[i]) begin
      entry_key_t key;
      key = entries[i].key();
      if (!counts.exists(key) || counts[key] == 0) begin
        fail($sformatf("%s: line holds %s, which was not in the group", context_text,
                       entries[i].image()));
      end else begin
        counts[key]--;
      end
    end
    foreach (counts[key]) begin
      if (counts[key] != 0)
        fail($sformatf("%s: line lacks %s", context_text, entry_from_key(key).image()));
    end
  endfunction

  // Evict a group, wait for its line and check it
  task automatic spill_group(bit [35:0] region, btb_entry group[$], bit exact, string context_text);
    int start;
    int position;
    start = write_addresses.size();
    offer_entries(group);
    wait_write(region, start, 600, position);
    if (position >= 0 && exact) check_line_exact(write_lines[position], region, group, context_text);
  endtask

  // Raise a miss and wait until its line has been returned
  task automatic fill_region(bit [35:0] region, output btb_read read);
    int start;
    int waited;
    start = read_log.size();
    read = null;
    directed_read_region[line_address(region)] = region;
    miss_queue.push_back({region, 12'($urandom)});
    waited = 0;
    while (read == null && waited < 400) begin
      for (int i = start; i < read_log.size(); i++) begin
        if (read_log[i].address == line_address(region)) read = read_log[i];
      end
      @(posedge core_clk);
      waited++;
    end
    if (read == null) begin
      fail($sformatf("miss in region %09h issued no group read", region));
      return;
    end
    waited = 0;
    while (read.beats_sent < 2 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (read.beats_sent < 2) fail($sformatf("line of region %09h was not returned", region));
  endtask

  // Merges

  function automatic string line_image(bit [511:0] line, bit [35:0] region);
    btb_entry entries[$];
    string text;
    decode_line(line, region, entries);
    text = $sformatf("first half %0d, counts %0d/%0d:", first_half(line), line[2:0], line[258:256]);
    foreach (entries[i]) text = {text, $sformatf(" %03h>%012h", entries[i].pc[11:0], entries[i].target)};
    return text;
  endfunction

  // Reads of a line number between two log positions of the request channel
  function automatic int reads_between(bit [47:0] address, int from, int to);
    int count;
    count = 0;
    for (int i = from; i < to && i < request_addresses.size(); i++)
      if (!request_writes[i] && request_addresses[i] == address) count++;
    return count;
  endfunction

  // The next write of a region after write log position start holds the group, merged with the
  // line that the LLC held when merged is set, and alone otherwise. A merged group costs one
  // read of its line, counted from request log position request_start.
  task automatic expect_group_write(bit [35:0] region, int start, int request_start, btb_entry group[$],
                                    bit from_victim[$], bit merged, string context_text,
                                    output int position);
    bit [511:0] expected;
    bit [511:0] line;
    int reads;
    wait_write(region, start, 1500, position);
    if (position < 0) return;
    line = write_lines[position];
    expected = merge_line(group, from_victim, first_half(line), merged ? write_old_lines[position] : '0, region);
    if (line != expected) begin
      fail($sformatf("%s: line of region %09h is not the %0s group", context_text, region,
                     choose(merged, "merged", "unmerged")));
      note($sformatf("  written  %s", line_image(line, region)));
      note($sformatf("  expected %s", line_image(expected, region)));
      note($sformatf("  old line %s", line_image(write_old_lines[position], region)));
    end
    if (request_start >= 0) begin
      reads = 0;
      for (int i = request_start; i < request_addresses.size() && request_edges[i] < write_edges[position]; i++)
        if (!request_writes[i] && request_addresses[i] == line_address(region)) reads++;
      if (reads != int'(merged))
        fail($sformatf("%s: %0d reads of line %012h before its write, expected %0d", context_text, reads,
                       line_address(region), int'(merged)));
    end
  endtask

  // Close the open groups and check the write of one group in them
  task automatic close_and_expect(bit [35:0] region, btb_entry group[$], bit from_victim[$], bit merged,
                                  string context_text, output int position);
    int start;
    int request_start;
    start = write_addresses.size();
    request_start = request_edges.size();
    push_out_open_groups();
    expect_group_write(region, start, request_start, group, from_victim, merged, context_text, position);
  endtask

  // Regions whose entries share the sets of a directed region, filled through crafted lines
  int displacer_serial = 0;

  function automatic bit [35:0] displacer_region(bit [35:0] region);
    displacer_serial++;
    return {8'h77, 14'(displacer_serial * 613), 6'(displacer_serial * 7 + 3), region[7:6] ^ 2'b10, region[5:0]};
  endfunction

  // Install two branches of another region into the set of an installed entry, which displaces
  // it as a victim. The other region is learned from a full group, and its line is then replaced
  // by the two branches.
  task automatic displace_entry(btb_entry entry);
    bit [35:0] displacer;
    btb_entry pair[$];
    btb_read read;
    displacer = displacer_region(entry.region());
    learn_region(displacer, displacer_serial);
    for (int i = 0; i < 2; i++)
      pair.push_back(random_entry({displacer, 2'(i), entry.pc[9:5], 5'(i * 9 + 4)}, 0));
    llc.memory[line_address(displacer)] = pack_line(pair, displacer);
    fill_region(displacer, read);
    wait_edges(30);
  endtask

  // Close a group of a learned region and wait for its merge read, while the LLC holds the
  // responses back
  task automatic close_for_merge(bit [35:0] region, btb_entry group[$], output int read_index);
    int start;
    start = read_log.size();
    offer_entries(group);
    push_out_open_groups();
    read_index = -1;
    for (int waited = 0; read_index < 0 && waited < 600; waited++) begin
      for (int i = start; i < read_log.size(); i++)
        if (read_log[i].address == line_address(region)) read_index = i;
      if (read_index < 0) @(posedge core_clk);
    end
    if (read_index < 0) fail($sformatf("closed group of region %09h issued no merge read", region));
  endtask

  // Near branches of a region at given slots of the spread pattern
  function automatic void small_group(bit [35:0] region, int first, int count, output btb_entry group[$]);
    group.delete();
    for (int i = first; i < first + count; i++)
      group.push_back(random_entry({region, 2'(i / 32), 5'(i % 32), 5'(i * 3 + 1)}, 0));
  endfunction

  function automatic void victims_of(int count, bit value, output bit flags[$]);
    flags.delete();
    for (int i = 0; i < count; i++) flags.push_back(value);
  endfunction

  // Look up each entry with one check, one lookup per edge from start_edge
  task automatic probe_entries(btb_entry entries[$], probe_check_t check, longint start_edge,
                               output btb_probe probes[$]);
    probes.delete();
    foreach (entries[i]) begin
      btb_probe probe;
      probe = make_probe(entries[i].pc, check, entries[i].pred_word());
      probe.start_edge = start_edge;
      probes.push_back(probe);
      probe_queue.push_back(probe);
    end
  endtask

  task automatic wait_probes(input btb_probe probes[$]);
    foreach (probes[i]) begin
      while (!probes[i].done) @(posedge core_clk);
    end
  endtask

  task automatic expect_entries(btb_entry entries[$], probe_check_t check);
    btb_probe probes[$];
    probe_entries(entries, check, 0, probes);
    wait_probes(probes);
  endtask

  // The region's newest line is installed as written
  task automatic expect_line_installed(bit [35:0] region);
    btb_entry entries[$];
    for (int i = write_addresses.size() - 1; i >= 0; i--) begin
      if (write_addresses[i] == line_address(region)) begin
        decode_line(write_lines[i], region, entries);
        break;
      end
    end
    if (entries.size() == 0) fail($sformatf("no line of region %09h to look up", region));
    expect_entries(entries, PROBE_PRESENT);
  endtask

  function automatic int count_found(input btb_probe probes[$]);
    int found;
    found = 0;
    foreach (probes[i]) if (probes[i].taken && probes[i].found()) found++;
    return found;
  endfunction

  // Test: sustained workload

  task automatic test_workload(int regions, bit rotate, int life, int window, string prefix);
    longint stop;
    longint next_read;
    longint next_stall;
    longint stall_end;
    real lookups_per_cycle;
    real evictions_per_cycle;
    setup(34'h2_a5c3_1e0f, 32'h3);
    traffic_rotate = rotate;
    traffic_life = life;
    traffic_match_period = 20;
    traffic_other_period = 7;
    llc.latency_min = 36;
    llc.latency_max = 44;
    llc.gap_percent = 10;
    traffic_start(regions);
    note($sformatf("%s%0d live regions, rotation %0d, warming up", prefix, regions, rotate));

    // Run the warm-up and then the measured window
    next_read = cycle + 200;
    next_stall = cycle + 300;
    stall_end = 0;
    for (int phase = 0; phase < 2; phase++) begin
      stop = cycle + (phase == 0 ? 800 : window);
      if (phase == 1) begin
        window_open = 1'b1;
        window_edges = 0;
        window_predictions = 0;
        window_evictions = 0;
        note($sformatf("%s: measuring over %0d edges", prefix, window));
      end
      while (cycle < stop) begin
        @(posedge core_clk);
        if (cycle >= next_stall) begin
          llc.hold_credits = 1'b1;
          stall_end = cycle + 24 + $urandom_range(16);
          next_stall = cycle + 300;
        end
        if (llc.hold_credits && cycle >= stall_end) llc.hold_credits = 1'b0;
        if (cycle >= next_read) begin
          reg_read_background(6'(CNT_FIRST + $urandom_range(CNT_LAST - CNT_FIRST)));
          next_read = cycle + 150 + $urandom_range(100);
        end
      end
    end
    window_open = 1'b0;
    llc.hold_credits = 1'b0;
    traffic = 1'b0;
    lookups_per_cycle = real'(window_predictions) / real'(window_edges);
    evictions_per_cycle = real'(window_evictions) / real'(window_edges);
    note($sformatf("%s: %0d lookups and %0d evictions in %0d edges, worst latency %0d, %0d line writes, %0d group reads, at most %0d reads outstanding",
                   prefix, window_predictions, window_evictions, window_edges, latency_max,
                   write_addresses.size(), read_log.size(), outstanding_max));
    figure({prefix, "lookups_per_cycle"}, $sformatf("%0.3f", lookups_per_cycle));
    figure({prefix, "evictions_per_cycle"}, $sformatf("%0.3f", evictions_per_cycle));
    if (lookups_per_cycle < 1.0) fail($sformatf("%s: %0.3f lookups per cycle, below 1.0", prefix, lookups_per_cycle));
    if (evictions_per_cycle < 0.5)
      fail($sformatf("%s: %0.3f evictions per cycle with two offered every cycle, below 0.5", prefix,
                     evictions_per_cycle));

    // Drain and compare the counters
    wait_quiet();
    check_counters({prefix, "after the workload"});
  endtask

  task automatic report_latency();
    for (int b = 0; b < 8; b++) begin
      if (bank_lookups[b] == 0) fail($sformatf("bank %0d saw no lookup", b));
    end
    note($sformatf("worst lookup latency %0d, by bank %0d %0d %0d %0d %0d %0d %0d %0d", latency_max,
                   bank_latency_max[0], bank_latency_max[1], bank_latency_max[2], bank_latency_max[3],
                   bank_latency_max[4], bank_latency_max[5], bank_latency_max[6], bank_latency_max[7]));
    figure("lookup_latency_cycles", $sformatf("%0d", latency_max));
    figure("clear_walk_edges", $sformatf("%0d", walk_cycles_max));
    if (latency_max > LOOKUP_LATENCY)
      fail($sformatf("worst lookup latency %0d above %0d", latency_max, LOOKUP_LATENCY));
  endtask

  // Test: 32 rotating regions (DR-1)

  task automatic test_regions32();
    bit [31:0] dropped;
    bit [31:0] written;
    bit [31:0] merged;
    test_workload(32, 1'b1, 100, 3000, "regions32_");
    reg_read(CNT_ENTRIES_DROPPED, dropped);
    reg_read(CNT_LINES_WRITTEN, written);
    reg_read(CNT_LINES_MERGED, merged);
    note($sformatf("entries dropped above the outgoing threshold: %0d, lines written %0d, merge reads %0d",
                   dropped, written, merged));
    figure("regions32_entries_dropped", $sformatf("%0d", dropped));
    figure("regions32_lines_written", $sformatf("%0d", written));
    figure("regions32_lines_merged", $sformatf("%0d", merged));
  endtask

  // Test: installs (DR-2, DR-4, DR-7, DR-10)

  int directed_index = 0;

  function automatic bit [35:0] next_directed_region();
    directed_index++;
    return directed_region(directed_index);
  endfunction

  // One trial: fill a fresh group, wait delay edges after its last beat, look up every entry
  task automatic install_trial(bit crowded, int delay, output bit all_found, output bit broken);
    bit [35:0] region;
    btb_entry group[$];
    btb_entry final_entries[$];
    btb_probe probes[$];
    btb_read read;
    broken = 1'b0;
    region = next_directed_region();
    if (crowded) begin
      crowded_group(region, group, final_entries);
    end else begin
      spread_group(region, directed_index, group);
      final_entries = group;
    end
    spill_group(region, group, 1'b1, choose(crowded, "crowded group", "spread group"));
    probe_entries(final_entries, PROBE_OBSERVE, 64'h7fff_ffff_ffff_ffff, probes);
    fill_region(region, read);
    if (read == null || read.beats_sent < 2) begin
      all_found = 1'b0;
      broken = 1'b1;
      probe_queue.delete();
      return;
    end
    foreach (probes[i]) probes[i].start_edge = read.beat1_edge + delay;
    wait_probes(probes);
    all_found = count_found(probes) == final_entries.size();
    wait_edges(80);
    expect_entries(final_entries, PROBE_PRESENT);
    if (crowded) begin
      btb_entry first_fields[$];
      for (int i = 0; i < 4; i++) first_fields.push_back(group[2*i]);
      expect_entries(first_fields, PROBE_ABSENT);
    end
  endtask

  // Smallest delay after the last beat at which a sweep of lookups finds the whole group
  task automatic measure_install(bit crowded, string name);
    int low;
    int high;
    bit found;
    bit broken;
    low = 1;
    high = 64;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      install_trial(crowded, middle, found, broken);
      if (broken) begin
        fail($sformatf("%s: measurement stopped, a trial group was not spilled or returned", name));
        return;
      end
      note($sformatf("%s: lookups from %0d edges after the last beat %s the whole group", name,
                     middle, choose(found, "find", "do not find")));
      if (found) high = middle;
      else low = middle + 1;
    end
    install_trial(crowded, low, found, broken);
    if (!found) fail($sformatf("%s: group not installed %0d edges after its last beat", name, low));
    figure(name, $sformatf("%0d", low));
  endtask

  // Eight lines returned back to back; the first line installs before the burst ends
  task automatic test_burst();
    bit [35:0] regions[8];
    btb_entry groups[8][$];
    btb_entry first_group[$];
    btb_read reads[8];
    int start;
    longint first_hit;
    note("eight back-to-back responses");
    for (int i = 0; i < 8; i++) begin
      regions[i] = next_directed_region();
      spread_group(regions[i], i, groups[i]);
      spill_group(regions[i], groups[i], 1'b1, "burst group");
    end
    first_group = groups[0];
    llc.hold_responses = 1'b1;
    llc.gap_percent = 0;
    start = read_log.size();
    for (int i = 0; i < 8; i++) begin
      directed_read_region[line_address(regions[i])] = regions[i];
      miss_queue.push_back({regions[i], 12'h000});
      wait_edges(3);
    end
    for (int waited = 0; read_log.size() < start + 8 && waited < 400; waited++) wait_edges(1);
    if (read_log.size() < start + 8) begin
      fail("the eight misses did not issue eight group reads");
      llc.hold_responses = 1'b0;
      return;
    end
    for (int i = 0; i < 8; i++) reads[i] = read_log[start + i];

    // Release the burst and look up the first line in rotation
    begin
      btb_probe probes[$];
      while (cycle < reads[7].ready_edge + 2) wait_edges(1);
      llc.hold_responses = 1'b0;
      for (int round = 0; round < 4; round++) begin
        foreach (first_group[i]) begin
          btb_probe probe;
          probe = make_probe(first_group[i].pc, PROBE_OBSERVE, first_group[i].pred_word());
          probes.push_back(probe);
          probe_queue.push_back(probe);
        end
      end
      wait_probes(probes);
      first_hit = -1;
      foreach (probes[i]) begin
        if (probes[i].taken && probes[i].found()) begin
          first_hit = probes[i].lookup_cycle;
          break;
        end
      end
      if (reads[7].beat1_edge - reads[0].beat0_edge != 15)
        fail($sformatf("the sixteen beats took %0d edges, not back to back",
                       reads[7].beat1_edge - reads[0].beat0_edge + 1));
      if (first_hit < 0) begin
        fail("no entry of the first line was seen during the burst");
      end else begin
        note($sformatf("first entry of the first line seen by the lookup at %0d, %0d edges after its last beat; burst ended at %0d",
                       first_hit, first_hit - reads[0].beat1_edge, reads[7].beat1_edge));
        figure("burst_first_install_cycles", $sformatf("%0d", first_hit - reads[0].beat1_edge));
        if (first_hit > reads[7].beat1_edge)
          fail("no entry of the first line was installed before the burst ended");
      end
    end
    llc.gap_percent = 10;
    wait_edges(100);
    for (int i = 0; i < 8; i++) expect_entries(groups[i], PROBE_PRESENT);
  endtask

  // A victim after a fill (DR-4). The fill consumed the region's line, so the victim's group
  // is written without a merge and a second miss installs it alone (DR-10).
  task automatic test_replaced_line();
    bit [35:0] region_a;
    bit [35:0] region_b;
    bit [35:0] victim_region;
    btb_entry group_a[$];
    btb_entry group_b[$];
    btb_entry contested[$];
    btb_entry victim[$];
    btb_probe probes[$];
    btb_read read;
    bit [31:0] baseline[64];
    int start;
    int position;
    int missing;
    note("replaced region line");
    region_a = next_directed_region();
    region_b = region_a ^ 36'h40;
    spread_group(region_a, 3, group_a);
    spread_group(region_b, 3, group_b);

    // Two of region B's entries share the bank and set of region A's first entry
    for (int i = 0; i < 2; i++) begin
      group_b[i].pc[9:5] = group_a[0].pc[9:5];
      group_b[i].pc[11:10] = 2'(i + 1);
      group_b[i].target = group_b[i].pc + 48'h400;
    end
    for (int i = 2; i < SLOTS_PER_LINE; i++) begin
      group_b[i].pc[9:5] = group_a[i - 1].pc[9:5];
      group_b[i].target = group_b[i].pc - 48'h123;
    end
    for (int i = 0; i < 2; i++) begin
      if (group_b[i].bank() != group_a[0].bank() || group_b[i].set_index() != group_a[0].set_index())
        fail("bench setup: the contested entries do not share one set");
    end
    spill_group(region_a, group_a, 1'b1, "region A");
    fill_region(region_a, read);
    wait_edges(60);
    expect_entries(group_a, PROBE_PRESENT);
    read_counters(baseline);
    spill_group(region_b, group_b, 1'b1, "region B");
    fill_region(region_b, read);
    wait_edges(60);
    expect_counter_delta(CNT_VICTIMS, baseline[CNT_VICTIMS], 1, "third entry in a full set");

    // Exactly one of the three contested entries is gone
    contested.push_back(group_a[0]);
    contested.push_back(group_b[0]);
    contested.push_back(group_b[1]);
    probe_entries(contested, PROBE_OBSERVE, 0, probes);
    wait_probes(probes);
    missing = 0;
    foreach (probes[i]) begin
      if (!probes[i].found()) begin
        missing++;
        victim.delete();
        victim.push_back(contested[i]);
      end
    end
    if (missing != 1) begin
      fail($sformatf("%0d of the three entries of one set are missing after the install, expected 1",
                     missing));
      return;
    end
    victim_region = victim[0].region();
    note($sformatf("victim %s", victim[0].image()));

    // Sixteen other regions reclaim the victim's one-entry group, written without a merge
    begin
      bit flags[$];
      victims_of(1, 1'b1, flags);
      read_counters(baseline);
      close_and_expect(victim_region, victim, flags, 1'b0, "victim's group after the fill", position);
      if (position < 0) return;
    end

    // The second miss installs exactly the victim's group
    fill_region(victim_region, read);
    wait_edges(60);
    expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], 1, "second miss of the region");
    expect_counter_delta(CNT_LINES_MERGED, baseline[CNT_LINES_MERGED], 0, "second miss of the region");
    expect_entries(victim, PROBE_PRESENT);
  endtask

  // Displace each installed entry of a region in turn, check that each one-entry victim group
  // merges into the region's line, then fill the region again and count the entries found
  task automatic restore_region(bit [35:0] region, btb_entry installed[$], string context_text,
                                output int restored);
    btb_probe probes[$];
    btb_read read;
    protected_sets[region[7:0]] = 1'b1;
    foreach (installed[i]) begin
      btb_entry group[$];
      bit flags[$];
      int position;
      displace_entry(installed[i]);
      group.push_back(installed[i]);
      victims_of(1, 1'b1, flags);
      close_and_expect(region, group, flags, i != 0, $sformatf("%s, victim %0d", context_text, i + 1),
                       position);
    end
    fill_region(region, read);
    wait_edges(80);
    probe_entries(installed, PROBE_OBSERVE, 0, probes);
    wait_probes(probes);
    restored = count_found(probes);
    protected_sets.delete(region[7:0]);
  endtask

  // A full line read back, its entries displaced one at a time, and a second miss (SR-4)
  task automatic test_region_restore();
    bit [35:0] region;
    btb_entry group[$];
    btb_read read;
    bit [31:0] baseline[64];
    int restored;
    note("region line restored from one-entry victim groups");
    region = next_directed_region();
    spread_group(region, 21, group);
    spill_group(region, group, 1'b1, "region read back whole");
    fill_region(region, read);
    wait_edges(60);
    expect_entries(group, PROBE_PRESENT);
    read_counters(baseline);
    restore_region(region, group, "restored region", restored);
    note($sformatf("%0d of %0d entries of the region installed again by the second miss", restored,
                   group.size()));
    figure("region_entries_restored", $sformatf("%0d", restored));
    if (restored < SLOTS_PER_LINE)
      fail($sformatf("second miss restored %0d of the region's %0d entries", restored, SLOTS_PER_LINE));
    expect_counter_delta(CNT_LINES_MERGED, baseline[CNT_LINES_MERGED], SLOTS_PER_LINE - 1,
                         "victim groups of the restored region");
  endtask

  task automatic test_installs();
    edge_limit = 60000;
    setup(34'h1_0f00_0a00, 32'h3);
    llc.latency_min = 6;
    llc.latency_max = 6;
    llc.gap_percent = 0;
    note("group spread over all banks");
    measure_install(1'b0, "install_spread_cycles");
    note("group crowded into bank 0");
    measure_install(1'b1, "install_crowded_cycles");
    llc.latency_min = 20;
    llc.latency_max = 30;
    test_burst();
    test_replaced_line();
    wait_quiet();
    check_counters("after the install cases");
    reg_expect(CNT_INSTALLS_DROPPED, 32'h0, "quiet installs");
    reg_expect(CNT_VICTIMS, 32'd2, "installs with two full sets");
    reg_expect(CNT_VICTIMS_DROPPED, 32'h0, "quiet installs");
    reg_expect(CNT_ENTRIES_DROPPED, 32'h0, "quiet packing");
    reg_expect(CNT_MISSES_DROPPED, 32'h0, "quiet misses");
    reg_expect(CNT_LINES_MERGED, 32'h0, "regions read before rewriting");
    test_install_timing();
    wait_quiet();
    check_counters("after the install timing");
    test_region_restore();
    wait_quiet();
    check_counters("after the restored region");
  endtask

  // Test: fetch loop on one bank during a group install (DR-3)

  task automatic test_fetch_loop();
    bit [35:0] looped;
    bit [35:0] beside;
    bit [35:0] later;
    btb_entry looped_group[$];
    btb_entry beside_group[$];
    btb_entry later_group[$];
    btb_entry blocked[$];
    btb_entry free[$];
    btb_read read;
    bit [31:0] baseline[64];
    int loop_bank;
    setup(34'h0_3c3c_5a5a, 32'h3);
    llc.latency_min = 10;
    llc.latency_max = 20;
    loop_bank = 3;
    looped = next_directed_region();
    beside = next_directed_region();
    later = next_directed_region();

    // Two entries of the looped group sit in the looped bank, none of the second group
    spread_group(looped, 0, looped_group);
    foreach (looped_group[i]) begin
      if (looped_group[i].bank() == 3'(loop_bank)) blocked.push_back(looped_group[i]);
      else free.push_back(looped_group[i]);
    end
    spread_group_avoiding(beside, loop_bank, beside_group);
    spread_group(later, 5, later_group);
    note($sformatf("looped group has %0d entries in bank %0d", blocked.size(), loop_bank));
    spill_group(looped, looped_group, 1'b1, "looped group");
    spill_group(beside, beside_group, 1'b1, "second group");
    spill_group(later, later_group, 1'b1, "later group");
    read_counters(baseline);

    // Hold one fetch address in the looped bank
    fetch_hold_address = {36'h9_8765_4321, 12'h000};
    fetch_hold_address[7:5] = 3'(loop_bank);
    fetch_hold = 1'b1;
    note("fetch loop started");
    fill_region(looped, read);
    fill_region(beside, read);
    wait_edges(4 * INSTALL_WAIT_LIMIT);
    expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], SLOTS_PER_LINE - blocked.size() + SLOTS_PER_LINE,
                         "installs during the fetch loop");
    expect_counter_delta(CNT_INSTALLS_DROPPED, baseline[CNT_INSTALLS_DROPPED], blocked.size(),
                         "entries held back by the fetch loop");
    fetch_hold = 1'b0;
    note("fetch loop stopped");
    wait_edges(10);
    expect_entries(free, PROBE_PRESENT);
    expect_entries(blocked, PROBE_ABSENT);
    expect_entries(beside_group, PROBE_PRESENT);

    // Other regions fill normally afterwards
    fill_region(later, read);
    wait_edges(60);
    expect_entries(later_group, PROBE_PRESENT);
    wait_quiet();
    check_counters("after the fetch loop");
    restore_after_drop(loop_bank);
    wait_quiet();
    check_counters("after the restore with a dropped install");
  endtask

  // A fill that drops one install in the looped bank consumes the line, so the dropped entry
  // is lost, and the other eleven come back through victim merges (MR-1)
  task automatic restore_after_drop(int loop_bank);
    bit [35:0] region;
    btb_entry group[$];
    btb_entry installed[$];
    btb_entry dropped[$];
    btb_read read;
    bit [31:0] baseline[64];
    int restored;
    note("restore of a region whose fill dropped one install");
    region = next_directed_region();
    spread_group_avoiding(region, loop_bank, group);
    group[0] = random_entry({region, 2'b01, 2'b10, 3'(loop_bank), 5'h0c}, 0);
    dropped.push_back(group[0]);
    for (int i = 1; i < SLOTS_PER_LINE; i++) installed.push_back(group[i]);
    spill_group(region, group, 1'b1, "group with one entry in the looped bank");
    read_counters(baseline);
    fetch_hold_address = {36'h9_8765_4321, 12'h000};
    fetch_hold_address[7:5] = 3'(loop_bank);
    fetch_hold = 1'b1;
    fill_region(region, read);
    wait_edges(4 * INSTALL_WAIT_LIMIT);
    fetch_hold = 1'b0;
    wait_edges(10);
    expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], SLOTS_PER_LINE - 1, "fill during the fetch loop");
    expect_counter_delta(CNT_INSTALLS_DROPPED, baseline[CNT_INSTALLS_DROPPED], 1, "fill during the fetch loop");
    restore_region(region, installed, "region with a dropped install", restored);
    note($sformatf("%0d of %0d installed entries restored by the second miss", restored, installed.size()));
    if (restored != installed.size())
      fail($sformatf("second miss restored %0d of the %0d entries that the first fill installed", restored,
                     installed.size()));
    expect_entries(dropped, PROBE_ABSENT);
    expect_counter_delta(CNT_INSTALLS_DROPPED, baseline[CNT_INSTALLS_DROPPED], 1, "after the second miss");
    expect_counter_delta(CNT_LINES_MERGED, baseline[CNT_LINES_MERGED], SLOTS_PER_LINE - 2,
                         "victim groups of the region with a dropped install");
  endtask

  // Test: core reset alone (DR-4, DR-5, DR-6)

  task automatic test_core_reset();
    bit [35:0] region;
    btb_entry group[$];
    btb_read read;
    btb_reg_op op;
    int captured;
    edge_limit = 36000;
    setup(34'h0_7777_1111, 32'h3);
    llc.latency_min = 20;
    llc.latency_max = 40;

    // Reset in mid-traffic, with a read waiting through the walk
    for (int round = 0; round < 2; round++) begin
      traffic_start(8);
      wait_edges(round == 0 ? 700 : 400);
      if (round == 1) begin
        while (!llc.write_open) @(posedge core_clk);
        note("core reset between the beats of a line write");
      end
      reset_stimulus = 1'b1;
      icm_at_ready = 1'b1;
      core_hold_request = 6;
      while (core_rst_n) @(posedge core_clk);
      while (!core_rst_n) @(posedge core_clk);
      op = make_reg_op(1'b0, REG_CTRL, 32'h0);
      reg_queue.push_back(op);
      wait_ready();
      while (!op.done) @(posedge core_clk);
      if (op.ack_edge <= ready_edge) fail("a register access completed during the clear walk");
      if (op.rdata != 32'h0) fail($sformatf("CTRL reads %08h after a core reset", op.rdata));
      wait_edges(20);
      traffic = 1'b0;
      reset_stimulus = 1'b0;
      wait_quiet();
      check_reset_values("after a core reset in mid-traffic");
      setup(34'h0_7777_1111 + 34'(round), 32'h3);
    end

    // Reset with two reads and a line write outstanding (DR-5)
    note("core reset with two reads and a write outstanding");
    begin
      bit [35:0] regions[6];
      btb_entry groups[6][$];
      for (int i = 0; i < 2; i++) begin
        regions[i] = next_directed_region();
        spread_group(regions[i], i, groups[i]);
        spill_group(regions[i], groups[i], 1'b1, "group before the reset");
      end
      wait_edges(20);
      llc.hold_responses = 1'b1;
      llc.hold_credits = 1'b1;
      miss_queue.push_back({regions[0], 12'h0});
      miss_queue.push_back({regions[1], 12'h0});
      wait_edges(30);
      if (llc.outstanding_reads() != 2) fail("two group reads were not outstanding");

      // Closed groups use up the request credits and one more waits
      for (int i = 2; i < 6; i++) begin
        regions[i] = next_directed_region();
        spread_group(regions[i], i, groups[i]);
        offer_entries(groups[i]);
      end
      wait_edges(30);
      note($sformatf("%0d request credits left, %0d reads outstanding", llc.credits_in_hand(),
                     llc.outstanding_reads()));
      if (llc.credits_in_hand() >= 2) fail("no line write was left waiting for request credits");
      icm_at_ready = 1'b1;
      reset_stimulus = 1'b1;
      core_hold_request = 5;
      while (core_rst_n) @(posedge core_clk);
      llc.hold_responses = 1'b0;
      llc.hold_credits = 1'b0;
      while (!core_running) @(posedge core_clk);
      reset_stimulus = 1'b0;
    end
    wait_edges(40);
    setup(34'h0_7777_2222, 32'h3);
    region = next_directed_region();
    spread_group(region, 7, group);
    spill_group(region, group, 1'b1, "group after the reset");
    fill_region(region, read);
    wait_edges(60);
    expect_entries(group, PROBE_PRESENT);
    wait_quiet();
    check_counters("after the reset with requests outstanding");

    // Reset with a merge read outstanding, and with its first beat taken; the merge is
    // discarded with its group
    for (int beats = 0; beats < 2; beats++) begin
      btb_entry first[$];
      btb_entry second[$];
      btb_entry third[$];
      bit flags[$];
      int read_index;
      int position;
      note($sformatf("core reset with a merge read outstanding, %0s", choose(beats == 0, "no beat returned",
                                                                            "its first beat returned")));
      learned_region(region, first);
      llc.hold_responses = beats == 0;
      small_group(region, 4, 3, second);
      close_for_merge(region, second, read_index);
      if (beats != 0 && read_index >= 0) begin
        while (read_log[read_index].beats_sent == 0) @(posedge core_clk);
        llc.hold_responses = 1'b1;
      end
      icm_at_ready = 1'b1;
      reset_stimulus = 1'b1;
      core_hold_request = 5;
      while (core_rst_n) @(posedge core_clk);
      llc.hold_responses = 1'b0;
      while (!core_running) @(posedge core_clk);
      reset_stimulus = 1'b0;
      wait_edges(20);
      reg_expect(REG_STATUS, 32'h3, "after a reset with a merge read outstanding");
      setup(34'h0_7777_2222, 32'h3);

      // The reset emptied the filter, so the region's next group is written alone
      small_group(region, 7, 3, third);
      offer_entries(third);
      victims_of(third.size(), 1'b0, flags);
      close_and_expect(region, third, flags, 1'b0, "first group after the reset", position);
      protected_sets.delete(region[7:0]);
      wait_quiet();
      check_counters("after the reset with a merge read outstanding");
    end

    // Reset a few edges after a register request rises (DR-6)
    note("core reset around a register acknowledge");
    reg_write(REG_CTRL, 32'h0);
    wait_idle();
    captured = 0;
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] marker;
      marker = 32'hc0de_0000 | 32'(offset);
      reg_write(REG_BASE_LO, marker);
      op = make_reg_op(1'b0, REG_BASE_LO, 32'h0);
      reg_queue.push_back(op);
      while (!op.started) @(posedge core_clk);
      while (cycle < op.request_edge + offset) @(posedge core_clk);
      core_hold_request = 4;
      while (!op.done) @(posedge core_clk);
      wait_ready();
      if (op.abandoned) fail("register read abandoned by a core reset");
      else if (op.rdata == marker) captured++;
      else if (op.rdata != 32'h0)
        fail($sformatf("read around a core reset returned %08h, neither the captured %08h nor zero",
                       op.rdata, marker));
    end
    reg_expect(REG_BASE_LO, 32'h0, "after the resets around an acknowledge");
    note($sformatf("%0d of 8 reads completed with the value captured before the reset", captured));
    figure("reset_after_ack_captured", $sformatf("%0d", captured));
    if (captured == 0 || captured == 8)
      note("the reset offsets did not straddle the acknowledge");
    wait_quiet();
    check_counters("after the core reset cases");
  endtask

  // Test: register-port reset alone

  task automatic test_cfg_reset();
    btb_reg_op op;
    setup(34'h1_2345_6789, 32'h3);
    llc.latency_min = 20;
    llc.latency_max = 40;
    traffic_start(8);
    wait_edges(300);
    for (int round = 0; round < 6; round++) begin
      bit [31:0] ctrl_new;

      // Abandon an access in progress
      ctrl_new = (round % 2 == 0) ? 32'h1 : 32'h3;
      case (round % 3)
        0: op = make_reg_op(1'b1, REG_CTRL, ctrl_new);
        1: op = make_reg_op(1'b0, 6'(CNT_LOOKUPS + round), 32'h0);
        default: op = make_reg_op(1'b0, REG_BASE_LO, 32'h0);
      endcase
      if (op.write) ctrl_write_pending = 1'b1;
      reg_queue.push_back(op);
      while (!op.started) @(posedge core_clk);
      wait_edges(int'($urandom_range(60)));
      note($sformatf("register-port reset during the %s of %s", choose(op.write, "write", "read"),
                     register_name(op.address)));
      cfg_hold_request = 4 + round;
      while (cfg_rst_n) @(posedge core_clk);

      // An access in the first register clock after the reset
      op = make_reg_op(1'b0, REG_CTRL, 32'h0);
      reg_queue.push_back(op);
      while (!cfg_rst_n) @(posedge core_clk);
      while (!op.done) @(posedge core_clk);
      if (op.rdata != 32'h3 && !(ctrl_write_pending && op.rdata == ctrl_new))
        fail($sformatf("CTRL reads %08h after a register-port reset", op.rdata));
      reg_write(REG_CTRL, 32'h3);
      reg_expect(REG_BASE_LO, base_model[31:0], "after a register-port reset");
      reg_expect(REG_BASE_HI, {30'h0, base_model[33:32]}, "after a register-port reset");
      wait_edges(100);
    end

    // Counters kept their values through every register-port reset
    traffic = 1'b0;
    wait_quiet();
    check_counters("after the register-port resets");
    reg_expect(REG_STATUS, 32'h3, "after the register-port resets");
  endtask

  // Test: requests that meet

  task automatic test_collisions();
    bit [35:0] region;
    bit [35:0] alias_region;
    btb_entry group[$];
    btb_entry alias_group[$];
    btb_entry expected[$];
    btb_probe probes[$];
    btb_read read;
    bit [31:0] baseline[64];
    bit [31:0] value;
    edge_limit = 40000;
    setup(34'h0_00ab_cdef, 32'h3);
    lane1_alone = 1'b1;
    llc.latency_min = 8;
    llc.latency_max = 16;

    // Lookup and install to one set: once the new entry shows, it stays
    note("lookups racing the install of their set");
    region = next_directed_region();
    spread_group(region, 1, group);
    spill_group(region, group, 1'b1, "raced group");
    begin
      bit seen;
      int first_seen;
      miss_queue.push_back({region, 12'h0});
      for (int i = 0; i < 40; i++) begin
        btb_probe probe;
        probe = make_probe(group[0].pc, PROBE_OBSERVE, group[0].pred_word());
        probe.start_edge = 0;
        probes.push_back(probe);
        probe_queue.push_back(probe);
        probe = make_probe({region, 12'hfe0}, PROBE_ANY, '0);
        probe.address[7:5] = group[0].pc[7:5] + 3'd1;
        probe_queue.push_back(probe);
      end
      wait_probes(probes);
      seen = 1'b0;
      first_seen = -1;
      foreach (probes[i]) begin
        if (probes[i].found()) begin
          if (!seen) first_seen = i;
          seen = 1'b1;
        end else if (seen) begin
          fail("a raced entry disappeared after a lookup had seen it");
        end
      end
      if (!seen) fail("a raced entry never appeared");
      else note($sformatf("raced entry first seen by lookup %0d of %0d", first_seen, probes.size()));
      wait_edges(60);
      expect_entries(group, PROBE_PRESENT);
    end

    // Two installs to one set and the same branch twice in one group
    note("two installs to one set, and one branch twice in a group");
    region = next_directed_region();
    spread_group(region, 2, group);
    group[1] = random_entry({group[0].pc[47:12], group[0].pc[11:10] + 2'd1, group[0].pc[9:5], group[1].pc[4:0]}, 0);
    group[2] = random_entry(group[0].pc, 0);
    group[2].confidence = ~group[0].confidence;
    group[3] = random_entry(group[1].pc, 0);
    group[3].branch_type = ~group[1].branch_type;
    read_counters(baseline);
    spill_group(region, group, 1'b1, "group with one set twice");
    fill_region(region, read);
    wait_edges(60);
    expected = group;
    expected.delete(0);
    expected.delete(0);
    expect_entries(expected, PROBE_PRESENT);
    expected.delete();
    expected.push_back(group[0]);
    expected.push_back(group[1]);
    expect_entries(expected, PROBE_ABSENT);
    expect_counter_delta(CNT_VICTIMS, baseline[CNT_VICTIMS], 0, "installs of stored branches");
    expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], SLOTS_PER_LINE, "installs of stored branches");

    // Two regions on one LLC line, told apart by the check bits
    note("two regions on one LLC line");
    region = next_directed_region();
    alias_region = region ^ 36'h0_0000_4000;
    spread_group(region, 4, group);
    spread_group(alias_region, 9, alias_group);
    spill_group(region, group, 1'b1, "first aliasing region");
    spill_group(alias_region, alias_group, 1'b1, "second aliasing region");
    read_counters(baseline);
    remember_miss(region);
    fill_region(region, read);
    wait_edges(60);
    expect_counter_delta(CNT_LINES_REJECTED, baseline[CNT_LINES_REJECTED], 1, "line of the other region");
    expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], 0, "line of the other region");
    expect_entries(group, PROBE_NO_HIT);
    fill_region(alias_region, read);
    wait_edges(60);
    expect_entries(alias_group, PROBE_PRESENT);

    // Regions 2^21 apart agree in region[20:14] but not in the check value (MR-5)
    note("two regions on one LLC line that agree in region[20:14]");
    begin
      btb_entry extra[$];
      bit flags[$];
      int position;
      region = next_directed_region();
      alias_region = region ^ 36'h0_0020_0000;
      protected_sets[region[7:0]] = 1'b1;
      small_group(region, 0, SLOTS_PER_LINE, group);
      small_group(alias_region, SLOTS_PER_LINE, SLOTS_PER_LINE, alias_group);
      spill_group(region, group, 1'b1, "region before its alias");
      spill_group(alias_region, alias_group, 1'b1, "alias over the region's line");
      read_counters(baseline);

      // The region's merge read finds the alias's line, which is rejected
      small_group(region, 2 * SLOTS_PER_LINE, 3, extra);
      offer_entries(extra);
      victims_of(extra.size(), 1'b0, flags);
      close_and_expect(region, extra, flags, 1'b1, "group merged over the alias's line", position);
      expect_counter_delta(CNT_LINES_MERGED, baseline[CNT_LINES_MERGED], 1, "merge over the alias's line");
      expect_counter_delta(CNT_LINES_REJECTED, baseline[CNT_LINES_REJECTED], 1, "merge over the alias's line");

      // The alias's group read finds the region's line and installs nothing
      fill_region(alias_region, read);
      wait_edges(60);
      expect_counter_delta(CNT_LINES_REJECTED, baseline[CNT_LINES_REJECTED], 2, "alias read of the region's line");
      expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], 0, "alias read of the region's line");
      expected.delete();
      foreach (extra[i]) expected.push_back(make_entry({alias_region, extra[i].pc[11:0]}, '0, 2'b00, 2'b00));
      expect_entries(expected, PROBE_NO_HIT);
      expect_entries(alias_group, PROBE_NO_HIT);

      // The region's own group read installs its group and nothing of the alias
      fill_region(region, read);
      wait_edges(60);
      expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], extra.size(), "region read of its own line");
      expect_entries(extra, PROBE_PRESENT);
      expected.delete();
      foreach (alias_group[i]) expected.push_back(make_entry({region, alias_group[i].pc[11:0]}, '0, 2'b00, 2'b00));
      expect_entries(expected, PROBE_NO_HIT);
      protected_sets.delete(region[7:0]);
    end

    // Regions whose differences cancel in the check value install at this region's addresses
    note("two regions that agree in the check value");
    region = next_directed_region();
    alias_region = region ^ 36'h0_1000_4000;
    spread_group(alias_region, 6, alias_group);
    spill_group(alias_region, alias_group, 1'b1, "region behind the alias");
    group.delete();
    group.push_back(random_entry({region, 12'h3c0}, 0));
    begin
      int start;
      int position;
      start = write_addresses.size();
      offer_entries(group);
      push_out_open_groups();
      wait_write(region, start, 600, position);
      if (position >= 0) check_line_exact(write_lines[position], region, group, "one-entry region");
    end
    spread_group(alias_region, 7, alias_group);
    spill_group(alias_region, alias_group, 1'b1, "region behind the alias again");
    fill_region(region, read);
    wait_edges(60);
    expected.delete();
    foreach (alias_group[i]) begin
      btb_entry moved;
      moved = make_entry({region, alias_group[i].pc[11:0]}, '0, alias_group[i].branch_type,
                         alias_group[i].confidence);
      moved.target = moved.pc + (alias_group[i].target - alias_group[i].pc);
      expected.push_back(moved);
    end
    expect_entries(expected, PROBE_PRESENT);

    // A line write and a group read of one line, in either order
    note("line write and group read of one region");
    region = next_directed_region();
    spread_group(region, 8, group);
    spill_group(region, group, 1'b1, "first group of the region");
    spread_group(region, 9, alias_group);
    foreach (alias_group[i]) evict_queue.push_back(make_eviction(alias_group[i], '0));
    while (evict_queue.size() > 3) @(posedge core_clk);
    miss_queue.push_back({region, 12'h0});
    wait_quiet();

    // Eviction and victim of one region meet in the packer
    note("eviction and victim of one region");
    region = next_directed_region();
    spread_group(region, 10, group);
    spill_group(region, group, 1'b1, "installed group");
    fill_region(region, read);
    spread_group(region ^ 36'h80, 10, alias_group);
    spill_group(region ^ 36'h80, alias_group, 1'b1, "second group in the same sets");
    fill_region(region ^ 36'h80, read);
    spread_group(region ^ 36'h100, 10, alias_group);
    spill_group(region ^ 36'h100, alias_group, 1'b1, "third group in the same sets");
    wait_edges(20);
    group.delete();
    for (int i = 0; i < 8; i++) group.push_back(random_entry({region, 12'(i * 64 + 32)}, 0));
    foreach (group[i]) evict_queue.push_back(make_eviction(group[i], '0));
    miss_queue.push_back({region ^ 36'h100, 12'h0});
    wait_quiet();
    push_out_open_groups();
    wait_quiet();

    // Filter update and miss lookup of one region
    note("miss while the region is learned");
    region = next_directed_region();
    spread_group(region, 11, group);
    foreach (group[i]) evict_queue.push_back(make_eviction(group[i], '0));
    for (int i = 0; i < 30; i++) begin
      miss_queue.push_back({region, 12'(i)});
      wait_edges(1);
    end
    wait_quiet();

    // Register write against counter events
    note("counter cleared while it counts");
    begin
      btb_reg_op op;
      longint low;
      longint high;
      fetch_hold_address = {36'h5_5555_5555, 12'h0};
      fetch_hold = 1'b1;
      wait_edges(20);
      tracked_exact[CNT_LOOKUPS] = 1'b0;
      op = make_reg_op(1'b1, CNT_LOOKUPS, 32'hffff_ffff);
      reg_queue.push_back(op);
      while (!op.started) @(posedge core_clk);
      low = tracked[CNT_LOOKUPS];
      while (!op.done) @(posedge core_clk);
      high = tracked[CNT_LOOKUPS];
      wait_edges(5);
      fetch_hold = 1'b0;
      wait_edges(10);
      reg_read(CNT_LOOKUPS, value);
      if (longint'(value) > tracked[CNT_LOOKUPS] - low || longint'(value) < tracked[CNT_LOOKUPS] - high)
        fail($sformatf("LOOKUPS reads %0d after a clear during lookups, expected %0d to %0d", value,
                       tracked[CNT_LOOKUPS] - high, tracked[CNT_LOOKUPS] - low));
      reg_write(CNT_LOOKUPS, 32'h0);
      reg_expect(CNT_LOOKUPS, 32'h0, "counter cleared while quiet");
    end

    // BASE writes while busy are ignored
    note("base writes while busy");
    reg_write(REG_BASE_LO, 32'h1357_9bdf);
    reg_expect(REG_BASE_LO, base_model[31:0], "base written while CTRL is set");
    region = next_directed_region();
    spread_group(region, 12, group);
    spill_group(region, group, 1'b1, "group read held by the LLC");
    llc.hold_responses = 1'b1;
    miss_queue.push_back({region, 12'h0});
    wait_edges(40);
    reg_write(REG_CTRL, 32'h0);
    if (llc.outstanding_reads() != 1) fail("the held group read is not outstanding");
    reg_write(REG_BASE_HI, 32'h3);
    reg_expect(REG_BASE_HI, {30'h0, base_model[33:32]}, "base written with a read outstanding");
    reg_expect(REG_STATUS, 32'h1, "read outstanding");
    llc.hold_responses = 1'b0;
    wait_quiet();

    // A performed base write clears the filter
    begin
      bit [35:0] learned;
      btb_entry learned_group[$];
      reg_write(REG_CTRL, 32'h3);
      learned = next_directed_region();
      spread_group(learned, 13, learned_group);
      spill_group(learned, learned_group, 1'b1, "region learned before the base moved");
      read_counters(baseline);
      set_base(34'h0_00ab_ce00);
      miss_queue.push_back({learned, 12'h0});
      wait_edges(60);
      expect_counter_delta(CNT_GROUP_READS, baseline[CNT_GROUP_READS], 0, "miss after the base moved");
      expect_counter_delta(CNT_MISSES_DROPPED, baseline[CNT_MISSES_DROPPED], 0, "miss after the base moved");
    end

    // Reserved bits and disabled spilling discard entries
    note("reserved eviction bits and disabled spilling");
    read_counters(baseline);
    region = next_directed_region();
    spread_group(region, 14, group);
    offer_entries(group, 12'h001);
    reg_write(REG_CTRL, 32'h2);
    spread_group(region, 15, alias_group);
    offer_entries(alias_group);
    reg_write(REG_CTRL, 32'h3);
    wait_edges(40);
    expect_counter_delta(CNT_EVICTS_DISCARDED, baseline[CNT_EVICTS_DISCARDED], 2 * SLOTS_PER_LINE,
                         "reserved bits and disabled spilling");
    expect_counter_delta(CNT_LINES_WRITTEN, baseline[CNT_LINES_WRITTEN], 0, "discarded entries");

    // Misses are ignored while fills are disabled, and the region matches again later
    note("disabled fills");
    region = next_directed_region();
    spread_group(region, 16, group);
    spill_group(region, group, 1'b1, "group for a disabled fill");
    reg_write(REG_CTRL, 32'h1);
    read_counters(baseline);
    miss_queue.push_back({region, 12'h0});
    wait_edges(40);
    expect_counter_delta(CNT_MISSES_DROPPED, baseline[CNT_MISSES_DROPPED], 0, "miss with fills disabled");
    expect_counter_delta(CNT_GROUP_READS, baseline[CNT_GROUP_READS], 0, "miss with fills disabled");
    reg_write(REG_CTRL, 32'h3);
    fill_region(region, read);
    wait_edges(60);
    expect_entries(group, PROBE_PRESENT);

    // Unmapped addresses read zero and ignore writes
    reg_write(6'h04, 32'hffff_ffff);
    reg_expect(6'h04, 32'h0, "unmapped address");
    reg_write(6'h3f, 32'hffff_ffff);
    reg_expect(6'h3f, 32'h0, "unmapped address");
    wait_idle();
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h3, "status after a write");
    reg_write(REG_CTRL, 32'hffff_ffff);
    reg_expect(REG_CTRL, 32'h3, "unused control bits");
    wait_quiet();
    check_counters("after the collision cases");
    case_back_to_back();
    case_updated_target();
    case_reads_in_flight();
    case_merge_disabled(1'b0);
    case_merge_disabled(1'b1);
    case_base_during_merge();
    wait_quiet();
    check_counters("after the merge collisions");
  endtask

  // Merges

  // A region whose first group is written alone, so that the filter learns it
  task automatic learned_region(output bit [35:0] region, output btb_entry group[$]);
    bit flags[$];
    int position;
    region = next_directed_region();
    protected_sets[region[7:0]] = 1'b1;
    small_group(region, 0, 4, group);
    offer_entries(group);
    victims_of(group.size(), 1'b0, flags);
    close_and_expect(region, group, flags, 1'b0, "first group of a region", position);
  endtask

  // Two groups of one region close before the first is written (MR-2)
  task automatic case_back_to_back();
    bit [35:0] region;
    btb_entry first[$];
    btb_entry second[$];
    btb_entry third[$];
    btb_entry all[$];
    bit flags[$];
    btb_read read;
    int read_index;
    int start;
    int request_start;
    int position;
    int second_position;
    note("merge: two groups of one region closed before the first is written");
    learned_region(region, first);
    start = write_addresses.size();
    llc.hold_responses = 1'b1;
    small_group(region, 4, 5, second);
    close_for_merge(region, second, read_index);

    // The third group's merge read waits for the second group's write
    request_start = request_edges.size();
    small_group(region, 9, 3, third);
    offer_entries(third);
    push_out_open_groups();
    wait_edges(60);
    if (reads_between(line_address(region), request_start, request_edges.size()) != 0)
      fail("a second merge read of one line issued before the first merged line was written");
    llc.hold_responses = 1'b0;
    victims_of(second.size(), 1'b0, flags);
    expect_group_write(region, start, -1, second, flags, 1'b1, "first of two closed groups", position);
    if (position < 0) return;
    victims_of(third.size(), 1'b0, flags);
    expect_group_write(region, position + 1, -1, third, flags, 1'b1, "second of two closed groups",
                       second_position);
    if (second_position < 0) return;
    if (write_old_lines[second_position] != write_lines[position])
      fail("the second group did not merge the line that the first group wrote");

    // Both groups and the first line end up installed
    fill_region(region, read);
    wait_edges(60);
    foreach (first[i]) all.push_back(first[i]);
    foreach (second[i]) all.push_back(second[i]);
    foreach (third[i]) all.push_back(third[i]);
    expect_entries(all, PROBE_PRESENT);
    protected_sets.delete(region[7:0]);
  endtask

  // An updated target evicted while the old one is in the line and in a bank, then the bank's
  // stale copy displaced as a victim (MR-3)
  task automatic case_updated_target();
    bit [35:0] region;
    btb_entry full[$];
    btb_entry stale[$];
    btb_entry group[$];
    btb_entry newer[$];
    btb_entry updated;
    btb_entry entries[$];
    bit flags[$];
    btb_read read;
    int position;
    note("merge: updated target evicted, then the stale copy displaced");
    region = next_directed_region();
    protected_sets[region[7:0]] = 1'b1;
    small_group(region, 0, SLOTS_PER_LINE, full);
    spill_group(region, full, 1'b1, "full group of the region");
    fill_region(region, read);
    wait_edges(60);
    expect_entries(full, PROBE_PRESENT);
    stale.push_back(full[0]);

    // The branch leaves the first level again unchanged, with one more of its region
    group.push_back(full[0]);
    group.push_back(random_entry({region, 2'b00, 5'd12, 5'h0a}, 0));
    offer_entries(group);
    victims_of(group.size(), 1'b0, flags);
    close_and_expect(region, group, flags, 1'b0, "group after the fill", position);

    // Its target changes, and the eviction's fields replace the line's
    updated = random_entry(full[0].pc, 0);
    updated.branch_type = ~full[0].branch_type;
    newer.push_back(updated);
    newer.push_back(random_entry({region, 2'b00, 5'd13, 5'h0b}, 0));
    offer_entries(newer);
    victims_of(newer.size(), 1'b0, flags);
    close_and_expect(region, newer, flags, 1'b1, "updated target over the line", position);
    if (position >= 0) begin
      decode_line(write_lines[position], region, entries);
      foreach (entries[i])
        if (entries[i].key() == full[0].key()) fail("the merged line kept the old target beside the eviction's");
    end

    // The stale copy in the bank yields to the line's newer entry
    displace_entry(full[0]);
    victims_of(1, 1'b1, flags);
    close_and_expect(region, stale, flags, 1'b1, "stale victim over the line", position);
    if (position >= 0) begin
      decode_line(write_lines[position], region, entries);
      if (entries.size() == 0 || entries[0].key() != updated.key())
        fail("the victim's slot did not take the line's newer fields");
    end

    // A fill installs the newer target
    fill_region(region, read);
    wait_edges(60);
    expect_entries(newer, PROBE_PRESENT);
    expect_entries(stale, PROBE_ABSENT);
    protected_sets.delete(region[7:0]);
  endtask

  // A group read falls between a merge read and the merged write of one line
  task automatic case_reads_in_flight();
    bit [35:0] region;
    btb_entry first[$];
    btb_entry second[$];
    bit flags[$];
    btb_read read;
    int read_index;
    int start;
    int position;
    note("merge: merge read, group read and merged write of one line in flight");
    learned_region(region, first);
    start = write_addresses.size();
    llc.hold_responses = 1'b1;
    small_group(region, 4, 3, second);
    close_for_merge(region, second, read_index);
    fill_region_held(region, read);
    llc.hold_responses = 1'b0;
    victims_of(second.size(), 1'b0, flags);
    expect_group_write(region, start, -1, second, flags, 1'b1, "merged write after a group read", position);
    if (read != null && read.line != write_old_lines[position > 0 ? position : 0])
      fail("the group read between the merge read and the merged write did not return the old line");

    // The group read installed the old line, and the merged write taught the filter again
    wait_edges(60);
    expect_entries(first, PROBE_PRESENT);
    fill_region(region, read);
    wait_edges(60);
    expect_entries(second, PROBE_PRESENT);
    protected_sets.delete(region[7:0]);
  endtask

  // Raise a miss and wait until its read issues, while the responses are held
  task automatic fill_region_held(bit [35:0] region, output btb_read read);
    int start;
    start = read_log.size();
    read = null;
    directed_read_region[line_address(region)] = region;
    miss_queue.push_back({region, 12'h0});
    for (int waited = 0; read == null && waited < 400; waited++) begin
      for (int i = start; i < read_log.size(); i++)
        if (read_log[i].address == line_address(region)) read = read_log[i];
      if (read == null) @(posedge core_clk);
    end
    if (read == null) fail($sformatf("miss in region %09h issued no group read", region));
  endtask

  // Spilling or filling disabled while a merge read is outstanding: the merge goes on
  task automatic case_merge_disabled(bit fills);
    bit [35:0] region;
    bit [35:0] other;
    btb_entry first[$];
    btb_entry second[$];
    btb_entry other_group[$];
    bit flags[$];
    btb_read read;
    int read_index;
    int start;
    int position;
    note($sformatf("merge: %0s disabled with a merge read outstanding", choose(fills, "filling", "spilling")));
    learned_region(region, first);
    if (fills) begin
      other = next_directed_region();
      spread_group(other, 5, other_group);
      spill_group(other, other_group, 1'b1, "region read while fills are disabled");
    end
    start = write_addresses.size();
    llc.hold_responses = 1'b1;
    small_group(region, 4, 3, second);
    close_for_merge(region, second, read_index);
    if (fills) begin
      fill_region_held(other, read);
      reg_write(REG_CTRL, 32'h1);
    end else begin
      other = next_directed_region();
      small_group(other, 0, 2, other_group);
      offer_entries(other_group);
      reg_write(REG_CTRL, 32'h2);
    end
    reg_expect(REG_STATUS, 32'h1, "merge read outstanding");
    wait_edges(20);
    llc.hold_responses = 1'b0;
    victims_of(second.size(), 1'b0, flags);
    expect_group_write(region, start, -1, second, flags, 1'b1, "merge with the control cleared", position);
    wait_quiet();
    if (fills) begin
      expect_entries(other_group, PROBE_PRESENT);
    end else begin
      for (int i = start; i < write_addresses.size(); i++)
        if (write_addresses[i] == line_address(other)) fail("an open group was written after spilling was disabled");
    end
    reg_write(REG_CTRL, 32'h3);
    protected_sets.delete(region[7:0]);
  endtask

  // A base write is ignored while a merge read is outstanding
  task automatic case_base_during_merge();
    bit [35:0] region;
    btb_entry first[$];
    btb_entry second[$];
    bit flags[$];
    int read_index;
    int start;
    int position;
    note("merge: base write with a merge read outstanding");
    learned_region(region, first);
    start = write_addresses.size();
    llc.hold_responses = 1'b1;
    small_group(region, 4, 3, second);
    close_for_merge(region, second, read_index);
    reg_write(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h1, "merge read outstanding with CTRL clear");
    reg_write(REG_BASE_LO, ~base_model[31:0]);
    reg_expect(REG_BASE_LO, base_model[31:0], "base written with a merge read outstanding");
    llc.hold_responses = 1'b0;
    victims_of(second.size(), 1'b0, flags);
    expect_group_write(region, start, -1, second, flags, 1'b1, "merge after the ignored base write", position);
    wait_idle();
    reg_write(REG_CTRL, 32'h3);
    protected_sets.delete(region[7:0]);
  endtask

  // Test: limits (far targets, full CAM, full queues, full staging store, withheld credits)

  task automatic test_limits();
    bit [31:0] baseline[64];
    bit [31:0] settled[64];
    btb_read read;
    edge_limit = 45000;
    setup(34'h3_ffff_c000, 32'h3);
    lane1_alone = 1'b1;
    llc.latency_min = 10;
    llc.latency_max = 30;

    // Far entries, at the end of a half and beyond the group
    note("far targets");
    begin
      bit [35:0] regions[4];
      btb_entry groups[4][$];
      int offered;
      int written;
      int start;
      start = write_addresses.size();
      read_counters(baseline);
      offered = 0;
      for (int r = 0; r < 4; r++) begin
        regions[r] = next_directed_region();
        spread_group(regions[r], r, groups[r]);
        for (int i = 0; i < SLOTS_PER_LINE; i++) begin
          if ((r == 0 && i == 5) || (r == 1 && i >= 4 && i % 2 == 0) || (r == 2 && i == 11) ||
              (r == 3 && i < 6)) begin
            groups[r][i].target = groups[r][i].pc ^ 48'h8000_0000_0000;
          end
        end
        if (r == 3) groups[r].push_back(random_entry({regions[r], 12'hfe0}, 100));
        offer_entries(groups[r]);
        offered += groups[r].size();
      end
      push_out_open_groups();
      wait_quiet();
      read_counters(settled);
      written = 0;
      for (int i = start; i < write_addresses.size(); i++) begin
        for (int r = 0; r < 4; r++) begin
          if (write_addresses[i] == line_address(regions[r])) written += group_entries(i);
        end
      end
      note($sformatf("far groups: %0d entries offered, %0d written, %0d dropped", offered, written,
                     settled[CNT_ENTRIES_DROPPED] - baseline[CNT_ENTRIES_DROPPED]));
      if (written + int'(settled[CNT_ENTRIES_DROPPED] - baseline[CNT_ENTRIES_DROPPED]) != offered)
        fail($sformatf("far groups: %0d written and %0d dropped of %0d offered", written,
                       settled[CNT_ENTRIES_DROPPED] - baseline[CNT_ENTRIES_DROPPED], offered));
      for (int r = 0; r < 4; r++) begin
        fill_region(regions[r], read);
        wait_edges(40);
        expect_line_installed(regions[r]);
      end
    end

    // Full queues with the LLC withholding request credits
    note("request credits withheld under full traffic");
    traffic_start(20);
    wait_edges(200);
    llc.hold_credits = 1'b1;
    begin
      longint low_before;
      low_before = ready_low_cycles;
      wait_edges(800);
      note($sformatf("evict_ready low in %0d of 800 edges with credits withheld",
                     ready_low_cycles - low_before));
      if (ready_low_cycles == low_before) fail("evict_ready never fell with request credits withheld");
    end
    llc.hold_credits = 1'b0;
    wait_edges(300);
    traffic = 1'b0;
    wait_quiet();
    check_counters("after withheld credits");

    // Outgoing threshold, without and with merge reads outstanding
    case_outgoing_threshold(1'b0);
    case_outgoing_threshold(1'b1);
    check_counters("after the outgoing threshold");
    case_merge_rules();
    wait_quiet();
    check_counters("after the merge rules");

    // Full staging store: more matching misses than staging lines
    note("full staging store");
    begin
      bit [35:0] regions[$];
      btb_entry fillers[$];
      int start;
      int reads;
      for (int i = 0; i < STAGING_LINES + 8; i++) begin
        regions.push_back({4'h6, 18'(i * 977), 14'(i * 131 + 7)});
        fillers.push_back(random_entry({regions[i], 12'h3e0}, 0));
      end
      for (int i = 0; i < CAM_REGIONS; i++) fillers.push_back(filler_entry());
      foreach (fillers[i]) begin
        btb_entry one[$];
        one.push_back(fillers[i]);
        offer_entries(one);
        wait_edges(3);
      end
      wait_quiet();
      read_counters(baseline);
      llc.hold_responses = 1'b1;
      start = read_log.size();
      foreach (regions[i]) begin
        miss_queue.push_back({regions[i], 12'h0});
        wait_edges(6);
      end
      wait_edges(100);
      reads = read_log.size() - start;
      note($sformatf("%0d group reads outstanding from %0d matching misses", reads, regions.size()));
      figure("staging_reads_outstanding", $sformatf("%0d", llc.outstanding_reads()));
      if (llc.outstanding_reads() < STAGING_LINES)
        note("fewer reads than staging lines; some regions were not held by the filter or were dropped above the outgoing threshold");
      llc.hold_responses = 1'b0;
      wait_quiet();
      read_counters(settled);
      if (settled[CNT_GROUP_READS] - baseline[CNT_GROUP_READS] + settled[CNT_MISSES_DROPPED] - baseline[CNT_MISSES_DROPPED] > regions.size())
        fail("more reads and dropped misses than misses");
      if (reads == STAGING_LINES && settled[CNT_MISSES_DROPPED] == baseline[CNT_MISSES_DROPPED])
        fail("staging store full, yet no matching miss was dropped");
      check_counters("after the full staging store");
    end
  endtask

  // Reclaimed one-entry groups queue while six or fewer other lines wait and are dropped above
  // that. Lines with a merge read outstanding do not count, so with the responses held the same
  // fillers queue behind the merged lines (MR-4).
  task automatic case_outgoing_threshold(bit with_merges);
    bit [35:0] regions[$];
    btb_entry groups[$][$];
    bit [31:0] baseline[64];
    bit [31:0] settled[64];
    int start;
    int request_start;
    int merge_reads;
    int waiting;
    int written;
    int expected_dropped;
    note($sformatf("outgoing threshold, %0s", choose(with_merges, "with merge reads outstanding",
                                                      "request credits withheld")));
    push_out_open_groups();
    wait_quiet();
    if (with_merges) begin
      for (int i = 0; i < 12; i++) begin
        bit [35:0] region;
        btb_entry first[$];
        learned_region(region, first);
        regions.push_back(region);
      end
      wait_quiet();
      llc.hold_responses = 1'b1;
      foreach (regions[i]) begin
        btb_entry group[$];
        small_group(regions[i], 4, 2, group);
        groups.push_back(group);
        offer_entries(group);
        wait_edges(6);
      end
    end else begin
      llc.hold_credits = 1'b1;
    end
    read_counters(baseline);
    start = write_addresses.size();
    request_start = request_edges.size();

    // Sixteen fillers close the groups ahead of them, and ten more close sixteen fillers
    push_out_open_groups();
    wait_edges(60);
    merge_reads = 0;
    foreach (regions[i]) merge_reads += reads_between(line_address(regions[i]), request_start, request_edges.size());
    if (with_merges && merge_reads != (regions.size() < MERGE_LIMIT ? regions.size() : MERGE_LIMIT))
      fail($sformatf("%0d merge reads outstanding for %0d closed groups, expected the merge limit of %0d",
                     merge_reads, regions.size(), MERGE_LIMIT));
    for (int i = 0; i < 10; i++) begin
      btb_entry filler[$];
      filler.push_back(filler_entry());
      offer_entries(filler);
      wait_edges(6);
    end
    wait_edges(40);
    read_counters(settled);
    written = write_addresses.size() - start;

    // Lines ahead of the fillers that are not waiting for merge data count against the threshold
    if (with_merges) begin
      waiting = regions.size() > MERGE_LIMIT ? regions.size() - MERGE_LIMIT : 0;
      expected_dropped = 10 - (OUTGOING_THRESHOLD + 1 - waiting);
      if (written != CAM_REGIONS - regions.size())
        fail($sformatf("%0d lines written ahead of the merged lines, expected the %0d fillers closed before them",
                       written, CAM_REGIONS - regions.size()));
    end else begin
      expected_dropped = CAM_REGIONS + 10 - REQUEST_CREDITS / 2 - (OUTGOING_THRESHOLD + 1);
      if (written != REQUEST_CREDITS / 2)
        fail($sformatf("%0d lines written on the %0d credits in hand", written, REQUEST_CREDITS));
    end
    note($sformatf("outgoing threshold: %0d entries dropped, %0d lines written", settled[CNT_ENTRIES_DROPPED] -
                   baseline[CNT_ENTRIES_DROPPED], written));
    expect_counter_delta(CNT_ENTRIES_DROPPED, baseline[CNT_ENTRIES_DROPPED], expected_dropped,
                         choose(with_merges, "fillers behind merged lines", "fillers behind withheld credits"));
    llc.hold_responses = 1'b0;
    llc.hold_credits = 1'b0;

    // The merged lines leave first, in close order
    foreach (regions[i]) begin
      bit flags[$];
      int position;
      victims_of(groups[i].size(), 1'b0, flags);
      expect_group_write(regions[i], start, -1, groups[i], flags, 1'b1, "merged line ahead of the fillers", position);
      if (position != start + CAM_REGIONS - regions.size() + i)
        fail($sformatf("merged line %0d left at write %0d, not in close order", i, position - start));
      protected_sets.delete(regions[i][7:0]);
    end
    wait_quiet();
    expect_counter_delta(CNT_LINES_WRITTEN, baseline[CNT_LINES_WRITTEN],
                         CAM_REGIONS + 10 - expected_dropped, "lines after the threshold");
  endtask

  // Merges of crafted old lines: the old line's order, far entries at the end of a half,
  // duplicate branches, broken headers, and a victim whose old entry differs in size
  task automatic case_merge_rules();
    string names[6];
    names[0] = "old line filled from half 1";
    names[1] = "far entries at the end of the line";
    names[2] = "one branch twice in the old line and once evicted";
    names[3] = "old line with a count of seven";
    names[4] = "old line with the first bit in both halves";
    names[5] = "victim against a far old entry of its branch";
    for (int variant = 0; variant < 6; variant++) begin
      bit [35:0] region;
      btb_entry learned[$];
      btb_entry first[$];
      btb_entry old_entries[$];
      btb_entry group[$];
      bit flags[$];
      bit [511:0] old_line;
      bit [31:0] rejected;
      btb_read read;
      int position;
      note($sformatf("merge rules: %s", names[variant]));
      learned_region(region, learned);
      if (variant == 5) begin
        btb_entry again[$];

        // Install the first group, then teach the filter the region again
        fill_region(region, read);
        wait_edges(60);
        small_group(region, 20, 1, again);
        offer_entries(again);
        victims_of(1, 1'b0, flags);
        close_and_expect(region, again, flags, 1'b0, "group after the fill", position);
      end
      case (variant)
        0: begin
          small_group(region, 8, 10, old_entries);
          old_line = pack_line_from(1, old_entries, region);
          small_group(region, 4, 3, group);
        end
        1: begin
          old_entries.push_back(random_entry({region, 2'b01, 5'd1, 5'h03}, 100));
          old_entries.push_back(random_entry({region, 2'b01, 5'd2, 5'h03}, 100));
          old_entries.push_back(random_entry({region, 2'b01, 5'd3, 5'h03}, 0));
          old_entries.push_back(random_entry({region, 2'b01, 5'd4, 5'h03}, 0));
          old_line = pack_line(old_entries, region);
          small_group(region, 4, 9, group);
        end
        2: begin
          small_group(region, 8, 4, old_entries);
          old_entries[2] = random_entry(old_entries[0].pc, 0);
          old_line = pack_line(old_entries, region);
          group.push_back(random_entry(old_entries[0].pc, 0));
          group[0].confidence = ~old_entries[0].confidence;
          small_group(region, 4, 1, first);
          group.push_back(first[0]);
        end
        3, 4: begin
          small_group(region, 8, 8, old_entries);
          old_line = pack_line(old_entries, region);
          if (variant == 3) old_line[2:0] = 3'd7;
          else old_line[256+FIRST_BIT] = 1'b1;
          small_group(region, 4, 2, group);
        end
        default: begin
          old_entries.push_back(random_entry(learned[0].pc, 100));
          small_group(region, 8, 3, first);
          foreach (first[i]) old_entries.push_back(first[i]);
          old_line = pack_line(old_entries, region);
        end
      endcase
      llc.memory[line_address(region)] = old_line;
      reg_read(CNT_LINES_REJECTED, rejected);
      if (variant == 5) begin
        group.push_back(learned[0]);
        displace_entry(learned[0]);
        victims_of(1, 1'b1, flags);
      end else begin
        offer_entries(group);
        victims_of(group.size(), 1'b0, flags);
      end
      close_and_expect(region, group, flags, 1'b1, names[variant], position);
      expect_counter_delta(CNT_LINES_REJECTED, rejected, variant == 3 || variant == 4 ? 1 : 0, names[variant]);
      protected_sets.delete(region[7:0]);
    end
  endtask

  // Fetch windows and request beats for the timed cases

  // Open a fetch window a number of edges after the second beat of a region's line
  function automatic void arm_fetch_window(bit [35:0] region, bit [47:0] address, int delay,
                                           int length, int period, btb_probe probe);
    fetch_window_line = line_address(region);
    fetch_window_address = address;
    fetch_window_delay = delay;
    fetch_window_length = length;
    fetch_window_period = period;
    fetch_window_probe = probe;
    fetch_window_from = -1;
    fetch_window_until = -1;
    fetch_window_armed = 1'b1;
  endfunction

  task automatic wait_fetch_window();
    int waited;
    waited = 0;
    while ((fetch_window_armed || cycle < fetch_window_until) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (fetch_window_armed) begin
      fail("the fetch window never opened, its line was not returned");
      fetch_window_armed = 1'b0;
      fetch_window_probe = null;
    end
  endtask

  function automatic string request_kinds(int start);
    string text;
    text = "";
    for (int i = start; i < request_writes.size(); i++) text = {text, request_writes[i] ? "W" : "R"};
    return text;
  endfunction

  // Release credits one at a time and return the beats that follow within settle edges
  task automatic return_credits(int count, int settle, output int beats, output int start);
    start = request_edges.size();
    llc.release_credits += count;
    wait_edges(settle);
    beats = request_edges.size() - start;
  endtask

  // Twelve near branches, slot i in bank i mod 8 and its own set
  function automatic void ordered_group(bit [35:0] region, output btb_entry group[$]);
    group.delete();
    for (int i = 0; i < SLOTS_PER_LINE; i++) begin
      bit [11:0] offset;
      offset = {2'($urandom), 2'(i / 8), 3'(i % 8), 5'($urandom)};
      group.push_back(random_entry({region, offset}, 0));
    end
  endfunction

  // Twelve near branches in bank 0, slot 0 alone in its set and the rest over three other
  // sets, which keeps slots 0 and 11 stored
  function automatic void bank0_group(bit [35:0] region, output btb_entry group[$]);
    group.delete();
    group.push_back(random_entry({region, 2'b00, 2'b00, 3'b000, 5'($urandom)}, 0));
    for (int i = 1; i < SLOTS_PER_LINE; i++)
      group.push_back(random_entry({region, 2'((i - 1) / 3), 2'(1 + (i - 1) % 3), 3'b000, 5'($urandom)}, 0));
  endfunction

  // Twelve near branches of one spread group with slot 0 moved to bank 0, set {region, pc[9:8]}
  function automatic void group_with_bank0_head(bit [35:0] region, bit [1:0] row, bit [4:0] low,
                                                output btb_entry group[$]);
    spread_group_avoiding(region, 0, group);
    group[0] = random_entry({region, 2'b01, row, 3'b000, low}, 0);
  endfunction

  // Install timing at the default width

  // One trial: a single lookup of one slot's entry, delay edges after the line's second beat
  task automatic sight_trial(bit crowded, int slot, int delay, output bit found, output bit broken);
    bit [35:0] region;
    btb_entry group[$];
    btb_probe probe;
    btb_read read;
    region = next_directed_region();
    if (crowded) bank0_group(region, group);
    else ordered_group(region, group);
    spill_group(region, group, 1'b1, "timed group");
    probe = make_probe(group[slot].pc, PROBE_OBSERVE, group[slot].pred_word());
    arm_fetch_window(region, group[slot].pc, delay, 1, 1, probe);
    fill_region(region, read);
    broken = read == null || read.beats_sent < 2;
    found = 1'b0;
    if (broken) begin
      fetch_window_armed = 1'b0;
      fetch_window_probe = null;
      return;
    end
    wait_fetch_window();
    while (!probe.done) @(posedge core_clk);
    found = probe.taken && probe.found();
    wait_edges(crowded ? 40 : 20);
  endtask

  // Smallest delay after the second beat at which one lookup finds a slot's entry
  task automatic first_sight(bit crowded, int slot, output int edges);
    int low;
    int high;
    bit found;
    bit broken;
    low = 0;
    high = 96;
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      sight_trial(crowded, slot, middle, found, broken);
      if (broken) begin
        fail("install timing: a trial group was not spilled or returned");
        edges = -1;
        return;
      end
      if (found) high = middle;
      else low = middle + 1;
    end
    sight_trial(crowded, slot, low, found, broken);
    if (!found) fail($sformatf("install timing: slot %0d not written %0d edges after the second beat", slot, low));
    note($sformatf("install timing: slot %0d of the %0s group is seen from %0d edges after the second beat",
                   slot, choose(crowded, "crowded", "spread"), low));
    edges = low;
  endtask

  // A spread group issues in ceil(12 / width) cycles and its last write lands one cycle
  // later. A group crowded into bank 0 is written at one entry every two cycles.
  task automatic test_install_timing();
    int first;
    int last;
    int last_write;
    note($sformatf("install timing at INSTALL_WIDTH %0d: %0d issue cycles, last write in cycle %0d",
                   INSTALL_WIDTH_DEFAULT, INSTALL_ISSUE_CYCLES, INSTALL_ISSUE_CYCLES + 1));
    first_sight(1'b0, 0, first);
    first_sight(1'b0, SLOTS_PER_LINE - 1, last);
    last_write = last - first + 2;
    figure("install_last_write_cycle", $sformatf("%0d", last_write));
    if (last_write != INSTALL_ISSUE_CYCLES + 1)
      fail($sformatf("spread group: last write in cycle %0d, expected cycle %0d at INSTALL_WIDTH %0d",
                     last_write, INSTALL_ISSUE_CYCLES + 1, INSTALL_WIDTH_DEFAULT));
    first_sight(1'b1, 0, first);
    first_sight(1'b1, SLOTS_PER_LINE - 1, last);
    last_write = last - first + 2;
    figure("install_crowded_last_write_cycle", $sformatf("%0d", last_write));
    if (last_write != 2 * SLOTS_PER_LINE)
      fail($sformatf("crowded group: last write in cycle %0d, expected cycle %0d for one write every two cycles",
                     last_write, 2 * SLOTS_PER_LINE));
  endtask

  // Test: bench cases from the protocol models' draft counterexamples

  // Reset with a slow LLC side, which nothing reaches before the walk ends
  task automatic case_slow_llc_reset();
    bit [35:0] regions[3];
    btb_entry groups[3][$];
    bit [35:0] region;
    btb_entry group[$];
    btb_reg_op ctrl_op;
    btb_reg_op status_op;
    btb_read read;
    int start;
    int position;
    note("model case: core reset while the LLC side stays in reset for the walk");

    // Leave two reads and a line write outstanding at the LLC
    for (int i = 0; i < 2; i++) begin
      regions[i] = next_directed_region();
      spread_group(regions[i], i, groups[i]);
      spill_group(regions[i], groups[i], 1'b1, "group read across the reset");
    end
    llc.hold_responses = 1'b1;
    llc.hold_credits = 1'b1;
    miss_queue.push_back({regions[0], 12'h0});
    wait_edges(4);
    miss_queue.push_back({regions[1], 12'h0});
    regions[2] = next_directed_region();
    spread_group(regions[2], 2, groups[2]);
    spill_group(regions[2], groups[2], 1'b1, "line write across the reset");
    wait_edges(20);
    if (llc.outstanding_reads() != 2) fail($sformatf("%0d group reads outstanding before the reset, expected 2",
                                                     llc.outstanding_reads()));

    // Hold the core reset for four cycles and the LLC side for 256 cycles after the rise
    llc_slow_reset = 1'b1;
    core_hold_request = 4;
    while (core_rst_n) @(posedge core_clk);
    llc_quiet_expected = 1'b1;
    llc.hold_responses = 1'b0;
    ctrl_op = make_reg_op(1'b1, REG_CTRL, 32'h3);
    status_op = make_reg_op(1'b0, REG_STATUS, 32'h0);
    reg_queue.push_back(ctrl_op);
    reg_queue.push_back(status_op);
    while (!status_op.done) @(posedge core_clk);
    llc_quiet_expected = 1'b0;
    llc_slow_reset = 1'b0;
    ctrl_model = 32'h3;
    if (ctrl_op.ack_edge <= ready_edge) fail("the CTRL write was performed during the clear walk");
    if (status_op.rdata != 32'h3) fail($sformatf("STATUS reads %08h after the walk, expected 3", status_op.rdata));
    note($sformatf("walk done, LLC side left reset at edge %0d, CTRL written at %0d", llc_release_edge,
                   ctrl_op.ack_edge));

    // Spend the credits of the reset on a line write and a read
    start = request_edges.size();
    region = next_directed_region();
    spread_group(region, 3, group);
    spill_group(region, group, 1'b1, "first group after the reset");
    fill_region(region, read);
    if (request_edges.size() - start != 3 || request_kinds(start) != "WWR")
      fail($sformatf("after the reset the LLC took %s, expected a line write and a read", request_kinds(start)));
    if (llc.credits_returned != 0) fail("a request credit was returned before the first requests");
    llc.hold_credits = 1'b0;
    if (read != null && read.line != write_lines[write_lines.size() - 1])
      fail("the read after the reset did not return the line written after it");
    wait_edges(40);
    expect_entries(group, PROBE_PRESENT);
  endtask

  // Returned lines with an empty half and broken headers. Both halves carry the check bits
  // now, so an empty half is checked too, and an empty half without them is rejected.
  task automatic case_empty_half();
    string names[10];
    names[0] = "slots in half 1 only";
    names[1] = "slots in half 0 only";
    names[2] = "wrong check bits in the half with slots";
    names[3] = "count of seven";
    names[4] = "far mark outside the count";
    names[5] = "overlapping far marks";
    names[6] = "far pair in half 1 only";
    names[7] = "empty half without its check bits";
    names[8] = "first bit in both halves";
    names[9] = "first bit in the empty half";
    for (int variant = 0; variant < 10; variant++) begin
      bit [35:0] region;
      btb_entry group[$];
      btb_entry entries[$];
      bit [511:0] line;
      bit [31:0] installs;
      bit [31:0] rejected;
      btb_read read;
      bit accept;
      int count;
      note($sformatf("model case: returned line with %s", names[variant]));
      region = next_directed_region();
      spread_group(region, variant, group);
      spill_group(region, group, 1'b1, "group whose line the LLC replaces");

      // Build the returned line from a few near entries of the region
      count = variant == 3 ? 6 : variant == 5 ? 4 : variant == 8 ? 8 : 2;
      for (int i = 0; i < count; i++)
        entries.push_back(random_entry({region, 2'(i / 4), 2'(i + variant), 3'(i + 1), 5'($urandom)}, 0));
      if (variant == 6) entries[0].target = entries[0].pc ^ 48'h4000_0000_0000;
      line = pack_line_from(variant == 0 || variant == 6 ? 1 : 0, entries, region);
      case (variant)
        2: line[9+:7] = ~line[9+:7];
        3: line[2:0] = 3'd7;
        4: line[4] = 1'b1;
        5: line[4:3] = 2'b11;
        7: line[511:256] = '0;
        8: line[256+FIRST_BIT] = 1'b1;
        9: {line[256+FIRST_BIT], line[FIRST_BIT]} = 2'b10;
        default: ;
      endcase
      accept = variant == 0 || variant == 1 || variant == 6;
      if (accept != line_accepted(line, region)) fail("bench setup: the returned line is not built as intended");
      llc.memory[line_address(region)] = line;

      reg_read(CNT_INSTALLS, installs);
      reg_read(CNT_LINES_REJECTED, rejected);
      fill_region(region, read);
      wait_edges(40);
      if (accept) begin
        expect_counter_delta(CNT_INSTALLS, installs, entries.size(), names[variant]);
        expect_counter_delta(CNT_LINES_REJECTED, rejected, 0, names[variant]);
        expect_entries(entries, PROBE_PRESENT);
      end else begin
        expect_counter_delta(CNT_INSTALLS, installs, 0, names[variant]);
        expect_counter_delta(CNT_LINES_REJECTED, rejected, 1, names[variant]);
        expect_entries(entries, PROBE_NO_HIT);
      end
    end
  endtask

  // Write and reads short of credits, where the turn stays until its owner has its credits
  task automatic case_credit_turn();
    bit [35:0] regions[5];
    btb_entry groups[5][$];
    int beats;
    int start;
    note("model case: a waiting write and two reads, credits returned one at a time");
    wait_quiet();
    if (llc.credits_in_hand() != REQUEST_CREDITS)
      fail($sformatf("bench setup: %0d request credits in hand, expected all %0d", llc.credits_in_hand(),
                     REQUEST_CREDITS));
    llc.hold_credits = 1'b1;

    // Spend every credit on four line writes
    for (int i = 0; i < 4; i++) begin
      regions[i] = next_directed_region();
      spread_group(regions[i], i, groups[i]);
      spill_group(regions[i], groups[i], 1'b1, "group that spends the credits");
    end

    // Queue two reads and a fifth write
    start = request_edges.size();
    for (int i = 0; i < 2; i++) begin
      directed_read_region[line_address(regions[i])] = regions[i];
      miss_queue.push_back({regions[i], 12'h0});
      wait_edges(4);
    end
    regions[4] = next_directed_region();
    spread_group(regions[4], 4, groups[4]);
    offer_entries(groups[4]);
    wait_edges(40);
    if (request_edges.size() != start) fail("a request went without a credit in hand");

    // Return one credit for one read
    return_credits(1, 10, beats, start);
    if (request_kinds(start) != "R")
      fail($sformatf("first returned credit carried %0s, expected one group read", request_kinds(start)));

    // Return a second credit, which the write holds while it waits for another
    return_credits(1, 10, beats, start);
    if (beats != 0) fail($sformatf("second credit carried %0s while the write had one credit", request_kinds(start)));

    // Return a third credit for both write beats in consecutive cycles
    return_credits(1, 10, beats, start);
    if (request_kinds(start) != "WW" || request_addresses[start] != line_address(regions[4]) ||
        request_edges[start + 1] != request_edges[start] + 1)
      fail($sformatf("third credit carried %0s, expected the waiting write's two beats back to back",
                     request_kinds(start)));

    // Return a fourth credit for the second read
    return_credits(1, 10, beats, start);
    if (request_kinds(start) != "R")
      fail($sformatf("fourth credit carried %0s, expected the second group read", request_kinds(start)));
    llc.hold_credits = 1'b0;
    wait_quiet();
    for (int i = 0; i < 2; i++) expect_entries(groups[i], PROBE_PRESENT);
  endtask

  // Crowded bank without lookups, then with a lookup to bank 0 every other cycle
  task automatic case_crowded_bank();
    for (int round = 0; round < 2; round++) begin
      bit [35:0] region;
      btb_entry group[$];
      btb_entry kept[$];
      btb_entry displaced[$];
      bit [31:0] baseline[64];
      btb_read read;
      note($sformatf("model case: twelve entries in bank 0, %0s", choose(round == 0, "no lookups",
                     "lookups to bank 0 every other cycle")));
      region = next_directed_region();

      // Place three branches in each of four sets, displacing the first of each
      for (int i = 0; i < SLOTS_PER_LINE; i++)
        group.push_back(random_entry({region, 2'(i / 4), 2'(i % 4), 3'b000, 5'($urandom)}, 0));
      foreach (group[i]) begin
        if (i < 4) displaced.push_back(group[i]);
        else kept.push_back(group[i]);
      end
      spill_group(region, group, 1'b1, "crowded group");
      reg_read(CNT_INSTALLS, baseline[CNT_INSTALLS]);
      reg_read(CNT_INSTALLS_DROPPED, baseline[CNT_INSTALLS_DROPPED]);
      reg_read(CNT_VICTIMS, baseline[CNT_VICTIMS]);
      if (round == 1) arm_fetch_window(region, {36'h2_4680_1357, 12'h400}, 0, 120, 2, null);
      fill_region(region, read);
      if (round == 1) wait_fetch_window();
      wait_edges(60);
      expect_counter_delta(CNT_INSTALLS, baseline[CNT_INSTALLS], SLOTS_PER_LINE, "crowded bank");
      expect_counter_delta(CNT_INSTALLS_DROPPED, baseline[CNT_INSTALLS_DROPPED], 0, "crowded bank");
      expect_counter_delta(CNT_VICTIMS, baseline[CNT_VICTIMS], 4, "crowded bank");
      expect_entries(kept, PROBE_PRESENT);
      expect_entries(displaced, PROBE_ABSENT);
    end
  endtask

  // Lookups held from a stepped edge after an install's read, so the entry installs or drops
  task automatic case_lookup_after_read(output int first_installed);
    bit [31:0] dropped;
    bit [31:0] dropped_now;
    int installed_runs;
    note("model case: lookups to bank 0 held for 40 cycles from a stepped edge");
    first_installed = -1;
    installed_runs = 0;
    reg_read(CNT_INSTALLS_DROPPED, dropped);
    for (int delay = 0; delay < 24 && installed_runs < 3; delay++) begin
      bit [35:0] region;
      btb_entry group[$];
      btb_entry head[$];
      btb_entry later[$];
      btb_probe probes[$];
      btb_read read;
      bit installed;
      region = next_directed_region();
      group_with_bank0_head(region, 2'(delay), 5'h04, group);
      head.push_back(group[0]);
      spill_group(region, group, 1'b1, "group with one bank 0 entry");
      arm_fetch_window(region, {36'h3_1415_9265, 12'h000}, delay, 40, 1, null);
      fill_region(region, read);
      wait_fetch_window();
      wait_edges(10);
      probe_entries(head, PROBE_OBSERVE, 0, probes);
      wait_probes(probes);
      installed = count_found(probes) == 1;
      reg_read(CNT_INSTALLS_DROPPED, dropped_now);
      if (dropped_now - dropped != 32'(!installed))
        fail($sformatf("lookups from %0d edges after the second beat: entry %0s, INSTALLS_DROPPED rose by %0d",
                       delay, choose(installed, "installed", "absent"), dropped_now - dropped));
      dropped = dropped_now;
      note($sformatf("lookups from %0d edges after the second beat: entry %0s", delay,
                     choose(installed, "installed", "dropped")));
      if (installed) begin
        installed_runs++;
        if (first_installed < 0) first_installed = delay;
      end else if (first_installed >= 0) begin
        fail($sformatf("entry dropped with lookups from %0d edges, though installed with lookups from %0d",
                       delay, first_installed));
      end

      // Check that a second group installs normally
      region = next_directed_region();
      spread_group(region, delay, later);
      spill_group(region, later, 1'b1, "group after the held lookups");
      fill_region(region, read);
      wait_edges(40);
      expect_entries(later, PROBE_PRESENT);
    end
    if (first_installed <= 0)
      fail($sformatf("the stepped lookups did not straddle the install (first installed at %0d)", first_installed));
  endtask

  // Lookup to another set of bank 0 between an install's read and its write
  task automatic case_other_set_between(int last_delay);
    note("model case: one lookup to another set of bank 0 stepped across an install");
    for (int delay = 0; delay <= last_delay; delay++) begin
      bit [35:0] region;
      btb_entry first[$];
      btb_entry second[$];
      btb_entry kept[$];
      btb_probe probe;
      btb_probe probes[$];
      btb_read read;

      // Fill set S with one entry and set T with two in one fetch block
      region = next_directed_region();
      group_with_bank0_head(region, 2'd0, 5'h04, first);
      first[1] = random_entry({region, 2'b10, 2'b01, 3'b000, 5'h08}, 0);
      first[2] = random_entry({region, 2'b10, 2'b01, 3'b000, 5'h18}, 0);
      spill_group(region, first, 1'b1, "group for sets S and T");
      fill_region(region, read);
      wait_edges(40);

      // Install a second entry in S while one lookup of T lands at the stepped edge
      group_with_bank0_head(region, 2'd0, 5'h14, second);
      spill_group(region, second, 1'b1, "group with a second entry for S");
      probe = make_probe({region, 2'b10, 2'b01, 3'b000, 5'h00}, PROBE_PRESENT, first[1].pred_word());
      arm_fetch_window(region, probe.address, delay, 1, 1, probe);
      fill_region(region, read);
      wait_fetch_window();
      while (!probe.done) @(posedge core_clk);
      if (probe.hit != 2'b11) fail($sformatf("lookup of set T between an install's accesses hit %b", probe.hit));
      wait_edges(30);

      // Check that S holds both entries and T is unchanged
      kept.push_back(first[0]);
      kept.push_back(second[0]);
      kept.push_back(first[1]);
      kept.push_back(first[2]);
      expect_entries(kept, PROBE_PRESENT);
      probe = make_probe(first[0].pc, PROBE_ANY, '0);
      probes.push_back(probe);
      probe_queue.push_back(probe);
      probe = make_probe(first[1].pc, PROBE_ANY, '0);
      probes.push_back(probe);
      probe_queue.push_back(probe);
      wait_probes(probes);
      if (probes[0].hit != 2'b11 || probes[1].hit != 2'b11)
        fail($sformatf("lookup %0d edges after the second beat: set S hits %b and set T hits %b, expected both ways",
                       delay, probes[0].hit, probes[1].hit));
    end
  endtask

  task automatic test_model_cases();
    int first_installed;
    edge_limit = 90000;
    setup(34'h0_5a5a_0f0f, 32'h3);
    llc.latency_min = 8;
    llc.latency_max = 8;
    llc.gap_percent = 0;
    case_slow_llc_reset();
    setup(34'h0_5a5a_0f0f, 32'h3);
    case_second_before_write();
    case_empty_half();
    case_credit_turn();
    case_crowded_bank();
    case_lookup_after_read(first_installed);
    case_other_set_between(first_installed + 1);
    wait_quiet();
    check_counters("after the model cases");
    case_merge_behind_write();
    case_merge_limit();
    wait_quiet();
    check_counters("after the merge model cases");
  endtask

  // Spend every request credit on group reads of learned regions, so that nothing waits to
  // be written, and keep the LLC from returning any
  task automatic spend_credits_on_reads();
    bit [35:0] spent[$];
    for (int i = 0; i < REQUEST_CREDITS + 2; i++) begin
      spent.push_back(next_directed_region());
      protected_sets[spent[i][7:0]] = 1'b1;
      learn_region(spent[i], i + 4);
    end
    wait_quiet();
    llc.hold_credits = 1'b1;
    foreach (spent[i]) begin
      if (llc.credits_in_hand() == 0) break;
      directed_read_region[line_address(spent[i])] = spent[i];
      miss_queue.push_back({spent[i], 12'h0});
      wait_edges(12);
    end
    if (llc.credits_in_hand() != 0) fail("bench setup: request credits left after the group reads");
    foreach (spent[i]) protected_sets.delete(spent[i][7:0]);
  endtask

  // Requests of one line number from a request log position on, as R and W
  function automatic string line_requests(bit [47:0] address, int start);
    string text;
    text = "";
    for (int i = start; i < request_addresses.size(); i++)
      if (request_addresses[i] == address) text = {text, request_writes[i] ? "W" : "R"};
    return text;
  endfunction

  // Two groups of a region that the filter does not hold close before the first write issues.
  // The second closes behind an unwritten line of its line number, so it merges with the first.
  task automatic case_second_before_write();
    bit [35:0] region;
    btb_entry first[$];
    btb_entry second[$];
    bit flags[$];
    int start;
    int request_start;
    int position;
    int second_position;
    note("model case: second group of a region closed before the first write issues");
    wait_quiet();
    region = next_directed_region();
    protected_sets[region[7:0]] = 1'b1;
    spend_credits_on_reads();
    start = write_addresses.size();
    request_start = request_edges.size();
    small_group(region, 0, 4, first);
    offer_entries(first);
    push_out_open_groups();
    small_group(region, 4, 3, second);
    offer_entries(second);
    push_out_open_groups();
    wait_edges(20);
    llc.hold_credits = 1'b0;
    victims_of(first.size(), 1'b0, flags);
    expect_group_write(region, start, request_start, first, flags, 1'b0, "first group before the filter learns",
                       position);
    if (position < 0) return;
    victims_of(second.size(), 1'b0, flags);
    expect_group_write(region, position + 1, -1, second, flags, 1'b1, "second group behind the first write",
                       second_position);
    if (line_requests(line_address(region), request_start) != "WWRWW")
      fail($sformatf("requests of the region's line went as %0s, expected WWRWW",
                     line_requests(line_address(region), request_start)));
    wait_quiet();
    protected_sets.delete(region[7:0]);
  endtask

  // Two merges of one region while credits come back one at a time: the second merge read
  // follows the first merged write
  task automatic case_merge_behind_write();
    bit [35:0] region;
    btb_entry first[$];
    btb_entry second[$];
    btb_entry third[$];
    btb_entry all[$];
    bit flags[$];
    btb_read read;
    int start;
    int request_start;
    int position;
    int beats;
    int returned;
    note("model case: two merges of one region, credits returned one at a time");
    wait_quiet();
    learned_region(region, first);
    spend_credits_on_reads();
    start = write_addresses.size();
    request_start = request_edges.size();
    small_group(region, 4, 3, second);
    offer_entries(second);
    push_out_open_groups();
    small_group(region, 7, 3, third);
    offer_entries(third);
    push_out_open_groups();
    wait_edges(20);
    returned = 0;
    while (line_requests(line_address(region), request_start) != "RWWRWW" && returned < 80) begin
      return_credits(1, 10, beats, position);
      returned++;
    end
    note($sformatf("model case: requests of the region's line %0s after %0d credits",
                   line_requests(line_address(region), request_start), returned));
    if (line_requests(line_address(region), request_start) != "RWWRWW")
      fail($sformatf("requests of the region's line went as %0s, expected RWWRWW",
                     line_requests(line_address(region), request_start)));
    llc.hold_credits = 1'b0;
    victims_of(second.size(), 1'b0, flags);
    expect_group_write(region, start, -1, second, flags, 1'b1, "first of two merges", position);
    if (position < 0) return;
    victims_of(third.size(), 1'b0, flags);
    expect_group_write(region, position + 1, -1, third, flags, 1'b1, "second of two merges", position);
    fill_region(region, read);
    wait_edges(60);
    foreach (first[i]) all.push_back(first[i]);
    foreach (second[i]) all.push_back(second[i]);
    foreach (third[i]) all.push_back(third[i]);
    expect_entries(all, PROBE_PRESENT);
    protected_sets.delete(region[7:0]);
  endtask

  // One more merge than the limit: the last merge read waits until the first merge data has
  // been taken
  task automatic case_merge_limit();
    bit [35:0] regions[$];
    btb_entry groups[$][$];
    btb_read first_read;
    int start;
    int request_start;
    int reads;
    longint last_edge;
    note($sformatf("model case: %0d merges against a merge limit of %0d", MERGE_LIMIT + 1, MERGE_LIMIT));
    push_out_open_groups();
    wait_quiet();
    for (int i = 0; i <= MERGE_LIMIT; i++) begin
      bit [35:0] region;
      btb_entry first[$];
      learned_region(region, first);
      regions.push_back(region);
    end
    wait_quiet();
    llc.hold_responses = 1'b1;
    start = write_addresses.size();
    request_start = request_edges.size();
    foreach (regions[i]) begin
      btb_entry group[$];
      small_group(regions[i], 4, 2, group);
      groups.push_back(group);
      offer_entries(group);
      wait_edges(4);
    end
    push_out_open_groups();
    wait_edges(60);
    reads = 0;
    foreach (regions[i]) reads += reads_between(line_address(regions[i]), request_start, request_edges.size());
    if (reads != MERGE_LIMIT)
      fail($sformatf("%0d merge reads with the responses held, expected the limit of %0d", reads, MERGE_LIMIT));
    first_read = null;
    foreach (read_log[i]) begin
      if (first_read == null && read_log[i].address == line_address(regions[0]) &&
          read_log[i].issue_edge >= request_edges[request_start])
        first_read = read_log[i];
    end
    llc.hold_responses = 1'b0;
    foreach (regions[i]) begin
      bit flags[$];
      int position;
      victims_of(groups[i].size(), 1'b0, flags);
      expect_group_write(regions[i], start, -1, groups[i], flags, 1'b1, "merge at the limit", position);
      protected_sets.delete(regions[i][7:0]);
    end
    last_edge = -1;
    for (int i = request_start; i < request_edges.size(); i++) begin
      if (!request_writes[i] && request_addresses[i] == line_address(regions[MERGE_LIMIT]))
        last_edge = request_edges[i];
    end
    if (first_read == null || last_edge < 0 || last_edge <= first_read.beat1_edge)
      fail("the merge read above the limit did not wait for the first merge data");
    wait_quiet();
  endtask

  // Test: request credits, turns and the fill-side queues

  // Regions whose filter set is region[7:0] = set, told apart by index
  function automatic bit [35:0] set_region(bit [7:0] set, int index);
    return {8'h2c, 10'(index * 37 + 5), 4'(index), 6'(index + 16), set};
  endfunction

  // Spill one full group of a region, so that the filter learns it
  task automatic learn_region(bit [35:0] region, int salt);
    btb_entry group[$];
    spread_group(region, salt, group);
    spill_group(region, group, 1'b0, "group for the filter");
  endtask

  // Raise one miss per region, a few edges apart, and return the regions that were read
  task automatic miss_regions_spaced(bit [35:0] regions[$], int spacing, output bit read_back[$]);
    int start;
    start = read_log.size();
    foreach (regions[i]) begin
      directed_read_region[line_address(regions[i])] = regions[i];
      miss_queue.push_back({regions[i], 12'h0});
      wait_edges(spacing);
    end
    wait_edges(30);
    read_back.delete();
    foreach (regions[i]) begin
      read_back.push_back(1'b0);
      for (int j = start; j < read_log.size(); j++)
        if (read_log[j].address == line_address(regions[i])) read_back[i] = 1'b1;
    end
    foreach (regions[i])
      if (!read_back[i] && directed_read_region.exists(line_address(regions[i])))
        directed_read_region.delete(line_address(regions[i]));
  endtask

  // Eight credits from the end of reset, and a write that waits for two
  task automatic case_reset_credits();
    btb_entry group[$];
    bit [35:0] region;
    int beats;
    int start;
    note("credits: eight beats from the end of reset without a returned credit");
    if (llc.beats_taken != 0) fail("bench setup: requests went before the credit case");
    llc.hold_credits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      region = next_directed_region();
      spread_group(region, i, group);
      spill_group(region, group, 1'b1, "group on the first eight credits");
    end
    start = request_edges.size();
    region = next_directed_region();
    spread_group(region, 4, group);
    offer_entries(group);
    wait_edges(40);
    if (request_edges.size() != start) fail("a ninth beat went without a returned credit");

    note("credits: a line write waits for its second credit");
    return_credits(1, 20, beats, start);
    if (beats != 0) fail($sformatf("a line write started with one credit (%0s)", request_kinds(start)));
    return_credits(1, 10, beats, start);
    if (request_kinds(start) != "WW" || request_edges[start + 1] != request_edges[start] + 1)
      fail($sformatf("two credits in hand carried %0s, expected both beats of the waiting write", request_kinds(start)));
    llc.hold_credits = 1'b0;
    wait_quiet();
  endtask

  // Writes and reads that both wait take turns
  task automatic case_alternation();
    bit [35:0] read_regions[$];
    btb_entry read_groups[2][$];
    btb_entry group[$];
    bit read_back[$];
    int beats;
    int start;
    string kinds;
    string expected;
    note("credits: two waiting writes and two waiting reads take turns");
    for (int i = 0; i < 2; i++) begin
      read_regions.push_back(next_directed_region());
      spread_group(read_regions[i], i, read_groups[i]);
      spill_group(read_regions[i], read_groups[i], 1'b1, "group read while a write waits");
    end
    wait_quiet();

    // Spend every credit, then queue two reads and two writes
    llc.hold_credits = 1'b1;
    for (int i = 0; i < 4; i++) learn_region(next_directed_region(), i);
    start = request_edges.size();
    foreach (read_regions[i]) begin
      directed_read_region[line_address(read_regions[i])] = read_regions[i];
      miss_queue.push_back({read_regions[i], 12'h0});
      wait_edges(4);
    end
    for (int i = 0; i < 2; i++) begin
      spread_group(next_directed_region(), i, group);
      offer_entries(group);
    end
    wait_edges(40);
    if (request_edges.size() != start) fail("a request went without a credit in hand");

    // Return all credits at once and check that the kinds alternate
    return_credits(8, 40, beats, start);
    kinds = request_kinds(start);
    expected = kinds.substr(0, 0) == "R" ? "RWWRWW" : "WWRWWR";
    note($sformatf("credits: requests after the release %0s", kinds));
    if (kinds != expected)
      fail($sformatf("two writes and two reads waiting went as %0s, expected %0s", kinds, expected));
    llc.hold_credits = 1'b0;
    wait_quiet();
    for (int i = 0; i < 2; i++) expect_entries(read_groups[i], PROBE_PRESENT);
  endtask

  // Two misses wait while one is looked up; a fourth in a row finds the queue full
  task automatic case_miss_queue();
    bit [35:0] regions[$];
    bit [35:0] burst[$];
    bit read_back[$];
    bit [31:0] dropped;
    string pattern;
    note("misses: two, three and four matching misses in consecutive cycles");
    for (int i = 0; i < 10; i++) begin
      regions.push_back(next_directed_region());
      learn_region(regions[i], i);
    end
    wait_quiet();
    reg_read(CNT_MISSES_DROPPED, dropped);
    for (int size = 2, next = 0; size <= 4; next += size, size++) begin
      burst.delete();
      for (int i = 0; i < size; i++) burst.push_back(regions[next + i]);
      miss_regions_spaced(burst, 1, read_back);
      pattern = "";
      foreach (read_back[i]) pattern = {pattern, read_back[i] ? "1" : "0"};
      note($sformatf("misses: %0d in a row read %0s", size, pattern));
      if (pattern != (size == 4 ? "1110" : size == 3 ? "111" : "11"))
        fail($sformatf("%0d matching misses in a row read %0s (1 for a group read)", size, pattern));
      wait_quiet();
      expect_counter_delta(CNT_MISSES_DROPPED, dropped, size == 4 ? 1 : 0,
                           $sformatf("%0d misses in a row", size));
    end

    // Check that the dropped miss left its region in the filter
    burst.delete();
    burst.push_back(regions[8]);
    miss_regions_spaced(burst, 1, read_back);
    if (!read_back[0]) fail("the region of the dropped miss no longer matches");
    wait_quiet();
  endtask

  // Learns wait in a queue of four while misses hold the filter port
  task automatic case_learn_queue();
    bit [35:0] regions[$];
    btb_entry group[$];
    bit read_back[$];
    bit [31:0] dropped;
    bit [31:0] merged;
    int start;
    int beats;
    int writes;
    note("learns: six line writes while misses hold the filter");
    wait_quiet();

    // Close six groups while credits are withheld
    llc.hold_credits = 1'b1;
    for (int i = 0; i < 4; i++) learn_region(next_directed_region(), i);
    for (int i = 0; i < 6; i++) begin
      regions.push_back(next_directed_region());
      spread_group(regions[i], i, group);
      offer_entries(group);
    end
    wait_edges(40);

    // Keep the filter busy with a miss in every cycle while the writes go
    for (int i = 0; i < 80; i++) miss_queue.push_back({4'hd, 24'($urandom), 8'h5a, 12'h0});
    wait_edges(10);
    return_credits(12, 40, beats, start);
    writes = 0;
    for (int i = start; i < request_edges.size(); i++) writes += request_writes[i];
    if (writes != 12) fail($sformatf("%0d write beats after twelve credits, expected 12", writes));
    while (miss_queue.size() != 0) @(posedge core_clk);
    llc.hold_credits = 1'b0;
    wait_quiet();

    // Check that the first four learns were kept and the last two lost without a count
    reg_read(CNT_MISSES_DROPPED, dropped);
    reg_read(CNT_LINES_MERGED, merged);
    miss_regions_spaced(regions, 6, read_back);
    wait_quiet();
    foreach (regions[i]) begin
      if (read_back[i] != (i < 4))
        fail($sformatf("region of line write %0d %0s, expected %0s", i + 1,
                       choose(read_back[i], "matched", "did not match"),
                       choose(i < 4, "a match from a queued learn", "no match after a lost learn")));
    end
    expect_counter_delta(CNT_MISSES_DROPPED, dropped, 0, "misses after lost learns");
    expect_counter_delta(CNT_LINES_MERGED, merged, 0, "misses after lost learns");
  endtask

  // Every line of the store that the queues allow in use: sixteen open groups and a full
  // outgoing queue of twelve lines with merge reads outstanding and twelve two-entry lines
  // behind them. Every line is then written once, as its group and its merge give it.
  task automatic case_full_line_store();
    bit [35:0] merged[$];
    btb_entry merged_groups[$][$];
    bit [35:0] fresh[$];
    btb_entry fresh_groups[$][$];
    longint low_before;
    int start;
    int request_start;
    int reads;
    note($sformatf("line store: %0d open groups and %0d queued lines, %0d of the %0d lines", CAM_REGIONS,
                   OUTGOING_LINES, CAM_REGIONS + OUTGOING_LINES, LINE_STORE_LINES));
    push_out_open_groups();
    wait_quiet();
    for (int i = 0; i < MERGE_LIMIT; i++) begin
      bit [35:0] region;
      btb_entry first[$];
      learned_region(region, first);
      merged.push_back(region);
    end
    wait_quiet();
    llc.hold_responses = 1'b1;
    start = write_addresses.size();
    request_start = request_edges.size();

    // Twelve learned regions open groups, and forty fresh two-entry groups close them and each other
    foreach (merged[i]) begin
      btb_entry group[$];
      small_group(merged[i], 4, 2, group);
      merged_groups.push_back(group);
      offer_entries(group);
      wait_edges(4);
    end
    for (int i = 0; i < CAM_REGIONS + OUTGOING_LINES - MERGE_LIMIT + 3; i++) begin
      btb_entry group[$];
      fresh.push_back({4'h5, 18'(i * 2741 + 9), 14'(i * 229 + 3)});
      small_group(fresh[i], 0, 2, group);
      fresh_groups.push_back(group);
      foreach (group[j]) evict_queue.push_back(make_eviction(group[j], '0));
      if (i == CAM_REGIONS + OUTGOING_LINES - MERGE_LIMIT - 1) begin
        while (evict_queue.size() != 0) @(posedge core_clk);
        wait_edges(60);
        reads = 0;
        foreach (merged[m]) reads += reads_between(line_address(merged[m]), request_start, request_edges.size());
        note($sformatf("line store: %0d merge reads outstanding, %0d lines written since the merges closed",
                       reads, write_addresses.size() - start));
        if (reads != merged.size()) fail($sformatf("%0d merge reads outstanding, expected %0d", reads, merged.size()));
        low_before = ready_low_cycles;
      end
    end
    wait_edges(200);
    note($sformatf("line store: evict_ready low in %0d edges with the outgoing queue full, %0d entries still offered",
                   ready_low_cycles - low_before, evict_queue.size()));
    if (ready_low_cycles == low_before) fail("evict_ready never fell with the outgoing queue full");

    // Release the merge data and check each line
    llc.hold_responses = 1'b0;
    foreach (merged[i]) begin
      bit flags[$];
      int position;
      victims_of(merged_groups[i].size(), 1'b0, flags);
      expect_group_write(merged[i], start, -1, merged_groups[i], flags, 1'b1, "merged line of a full store", position);
      protected_sets.delete(merged[i][7:0]);
    end
    while (evict_queue.size() != 0) @(posedge core_clk);
    push_out_open_groups();
    wait_quiet();
    foreach (fresh[i]) begin
      int found;
      found = 0;
      for (int w = start; w < write_addresses.size(); w++) begin
        if (write_addresses[w] != line_address(fresh[i])) continue;
        found++;
        check_line_exact(write_lines[w], fresh[i], fresh_groups[i], $sformatf("group %0d of a full line store", i));
      end
      if (found != 1) fail($sformatf("group %0d of a full line store was written %0d times", i, found));
    end
  endtask

  // Three regions per filter set, the newest kept, and a fold of zero stored as one
  task automatic case_filter_sets();
    bit [35:0] regions[$];
    bit read_back[$];
    int matched;
    note("filter: three regions in each of two sets that differ in one index bit");
    for (int i = 0; i < 3; i++) regions.push_back(set_region(8'h3a, i));
    for (int i = 0; i < 3; i++) regions.push_back(set_region(8'h3a ^ 8'h10, i + 3));
    foreach (regions[i]) learn_region(regions[i], i);
    wait_quiet();
    miss_regions_spaced(regions, 6, read_back);
    foreach (read_back[i])
      if (!read_back[i]) fail($sformatf("region %0d of six in two filter sets did not match", i));
    wait_quiet();

    note("filter: six regions in turn into one set");
    regions.delete();
    for (int i = 0; i < 6; i++) regions.push_back(set_region(8'hc5, i + 8));
    foreach (regions[i]) begin
      learn_region(regions[i], i);
      wait_edges(10);
    end
    wait_quiet();
    miss_regions_spaced(regions, 6, read_back);
    matched = 0;
    foreach (read_back[i]) matched += read_back[i];
    if (matched != 3 || !read_back[5])
      fail($sformatf("six regions in one set: %0d matched, newest %0s, expected 3 with the newest",
                     matched, choose(read_back[5], "matched", "lost")));
    wait_quiet();
  endtask

  // A fold of zero is stored as one, so a region that folds to one matches it
  task automatic case_filter_fold();
    bit [35:0] one[$];
    bit read_back[$];
    bit [35:0] zero_fold;
    bit [35:0] one_fold;
    note("filter: a region whose tag folds to zero");
    zero_fold = {8'h00, 10'h155, 10'h155, 8'h71};
    one_fold = {8'h00, 10'h155, 10'h154, 8'h71};
    learn_region(zero_fold, 1);
    wait_quiet();
    one.push_back(one_fold);
    miss_regions_spaced(one, 1, read_back);
    if (!read_back[0]) fail("a region whose tag folds to one did not match the stored fold of zero");
    wait_quiet();
    one[0] = zero_fold;
    miss_regions_spaced(one, 1, read_back);
    if (read_back[0]) fail("the tag that a false match read was not forgotten");
    wait_quiet();
    learn_region(zero_fold, 2);
    wait_quiet();
    miss_regions_spaced(one, 1, read_back);
    if (!read_back[0]) fail("a region whose tag folds to zero did not match");
    wait_quiet();
  endtask

  // A probe teaches the filter nothing: a miss between the probe and the line write does not
  // match, and the write teaches it. A full group of a learned region is written without a read.
  task automatic case_probe_without_learn();
    bit [35:0] region;
    btb_entry group[$];
    btb_entry full[$];
    bit flags[$];
    bit read_back[$];
    bit [35:0] regions[$];
    int start;
    int request_start;
    int position;
    note("probes: a miss between the probe and the write of a region's first line");
    wait_quiet();
    region = next_directed_region();
    protected_sets[region[7:0]] = 1'b1;
    regions.push_back(region);
    llc.hold_credits = 1'b1;
    for (int i = 0; i < 4; i++) learn_region(next_directed_region(), i);

    // Close a group of the fresh region while no write can issue
    start = write_addresses.size();
    request_start = request_edges.size();
    small_group(region, 0, 3, group);
    offer_entries(group);
    push_out_open_groups();
    wait_edges(20);
    miss_regions_spaced(regions, 1, read_back);
    if (read_back[0]) fail("a miss matched a region that only a probe had seen");
    llc.hold_credits = 1'b0;
    victims_of(group.size(), 1'b0, flags);
    expect_group_write(region, start, request_start, group, flags, 1'b0, "first line after a probe", position);
    wait_quiet();
    miss_regions_spaced(regions, 1, read_back);
    if (!read_back[0]) fail("the line write did not teach the filter its region");
    wait_quiet();

    // Learn the region again, then spill a full group of it
    small_group(region, 3, 2, group);
    offer_entries(group);
    victims_of(group.size(), 1'b0, flags);
    close_and_expect(region, group, flags, 1'b0, "group after the fill", position);
    small_group(region, 8, SLOTS_PER_LINE, full);
    start = write_addresses.size();
    request_start = request_edges.size();
    offer_entries(full);
    victims_of(full.size(), 1'b0, flags);
    expect_group_write(region, start, request_start, full, flags, 1'b0, "full group of a learned region", position);
    protected_sets.delete(region[7:0]);
    wait_quiet();
  endtask

  // A group read and a merge read waiting for credits: the group read goes first. The merged
  // region's group is made the oldest in the CAM and the credits are spent on group reads, so
  // that no line write waits ahead of it.
  task automatic case_read_priority();
    bit [35:0] merged;
    bit [35:0] filled;
    bit [35:0] spent[$];
    btb_entry first[$];
    btb_entry group[$];
    int beats;
    int start;
    note("credits: a merge read and a group read waiting, credits returned one at a time");
    wait_quiet();
    learned_region(merged, first);
    filled = next_directed_region();
    learn_region(filled, 3);
    for (int i = 0; i < REQUEST_CREDITS + 2; i++) begin
      spent.push_back(next_directed_region());
      protected_sets[spent[i][7:0]] = 1'b1;
      learn_region(spent[i], i + 4);
    end
    small_group(merged, 4, 3, group);
    offer_entries(group);
    for (int i = 0; i < CAM_REGIONS - 1; i++) begin
      btb_entry filler[$];
      filler.push_back(filler_entry());
      offer_entries(filler);
      wait_edges(6);
    end
    wait_quiet();

    // Spend every credit on group reads, then close the merged region's group
    llc.hold_credits = 1'b1;
    foreach (spent[i]) begin
      if (llc.credits_in_hand() == 0) break;
      directed_read_region[line_address(spent[i])] = spent[i];
      miss_queue.push_back({spent[i], 12'h0});
      wait_edges(12);
    end
    if (llc.credits_in_hand() != 0) fail("bench setup: request credits left after the group reads");
    start = request_edges.size();
    directed_read_region[line_address(filled)] = filled;
    miss_queue.push_back({filled, 12'h0});
    begin
      btb_entry filler[$];
      filler.push_back(filler_entry());
      offer_entries(filler);
    end
    wait_edges(40);
    if (request_edges.size() != start) fail("a request went without a credit in hand");
    return_credits(1, 10, beats, start);
    if (request_kinds(start) != "R" || request_addresses[start] != line_address(filled))
      fail($sformatf("first returned credit carried %0s, expected the group read", request_kinds(start)));
    return_credits(1, 10, beats, start);
    if (request_kinds(start) != "R" || request_addresses[start] != line_address(merged))
      fail($sformatf("second returned credit carried %0s, expected the merge read", request_kinds(start)));
    llc.hold_credits = 1'b0;
    wait_quiet();
    protected_sets.delete(merged[7:0]);
    foreach (spent[i]) protected_sets.delete(spent[i][7:0]);
  endtask

  task automatic test_credits();
    edge_limit = 60000;
    setup(34'h1_c0de_2bad, 32'h3);
    llc.latency_min = 8;
    llc.latency_max = 12;
    llc.gap_percent = 0;
    case_reset_credits();
    case_alternation();
    case_miss_queue();
    case_learn_queue();
    case_probe_without_learn();
    case_read_priority();
    case_full_line_store();
    case_filter_sets();
    wait_quiet();
    check_counters("after the credit and queue cases");

    // Check the counters first, because a false match reads a line that was never written
    case_filter_fold();
    wait_quiet();
    check_counters("after the false filter match");
  endtask

  // Test: random traffic with resets and configuration changes

  task automatic test_random();
    int rounds;
    setup(34'(random48()), 32'h3);
    rounds = 6;
    for (int round = 0; round < rounds; round++) begin
      int action;
      traffic_regions = 2 + int'($urandom_range(30));
      traffic_rotate = $urandom_range(3) == 0;
      traffic_life = 100 + int'($urandom_range(600));
      traffic_evict_percent = 40 + int'($urandom_range(60));
      traffic_fetch_percent = 50 + int'($urandom_range(50));
      traffic_far_percent = int'($urandom_range(40));
      traffic_reserved_percent = int'($urandom_range(3));
      traffic_single_percent = int'($urandom_range(30));
      traffic_match_period = 5 + int'($urandom_range(30));
      llc.latency_min = 4 + int'($urandom_range(40));
      llc.latency_max = llc.latency_min + int'($urandom_range(60));
      llc.gap_percent = int'($urandom_range(40));
      llc.credit_delay_max = 1 + int'($urandom_range(20));
      note($sformatf("round %0d: %0d regions, evictions %0d%%, lookups %0d%%, far %0d%%, LLC latency %0d to %0d",
                     round, traffic_regions, traffic_evict_percent, traffic_fetch_percent,
                     traffic_far_percent, llc.latency_min, llc.latency_max));
      traffic_start(traffic_regions);
      for (int step = 0; step < 8; step++) begin
        wait_edges(40 + int'($urandom_range(60)));
        if ($urandom_range(5) == 0) begin
          llc.hold_credits = 1'b1;
          wait_edges(int'($urandom_range(80)));
          llc.hold_credits = 1'b0;
        end
        if ($urandom_range(5) == 0) begin
          llc.hold_responses = 1'b1;
          wait_edges(int'($urandom_range(80)));
          llc.hold_responses = 1'b0;
        end
        if ($urandom_range(3) == 0) reg_read_background(6'(CNT_FIRST + $urandom_range(CNT_LAST - CNT_FIRST)));
      end
      action = (round + int'(seed)) % 4;
      case (action)
        0: begin
          note("core reset in mid-traffic");
          reset_stimulus = 1'b1;
          core_reset(4 + int'($urandom_range(8)));
          reset_stimulus = 1'b0;
          traffic = 1'b0;
          wait_quiet();
          check_counters("after a random core reset");
          setup(34'(random48()), 32'h3);
        end
        1: begin
          note("register-port reset in mid-traffic");
          reg_read_background(REG_BASE_LO);
          wait_edges(int'($urandom_range(40)));
          cfg_hold_request = 4 + int'($urandom_range(4));
          while (cfg_rst_n) @(posedge core_clk);
          while (!cfg_rst_n) @(posedge core_clk);
          reg_expect(REG_CTRL, 32'h3, "after a random register-port reset");
          traffic = 1'b0;
          wait_quiet();
          check_counters("after a random register-port reset");
        end
        2: begin
          note("spilling and filling toggled, then the base moved");
          reg_write(REG_CTRL, 32'h2);
          wait_edges(100);
          reg_write(REG_CTRL, 32'h1);
          wait_edges(100);
          traffic = 1'b0;
          wait_quiet();
          check_counters("after control changes");
          setup(34'(random48()), 32'h3);
        end
        default: begin
          traffic = 1'b0;
          wait_quiet();
          check_counters("after a random round");
        end
      endcase
    end
  endtask

  // Test selection. Each test runs in a process of its own, which the simulator builds as a
  // function of its own instead of one very large one.
  bit powered = 1'b0;

  initial begin
    @(posedge core_clk);
    power_on();
    powered = 1'b1;
    case (test_name)
      "workload", "regions32", "installs", "fetchloop", "core_reset", "cfg_reset", "collisions",
      "limits", "model_cases", "credits", "random": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

  task automatic end_test();
    report_latency();
    if (reg_accesses != 0)
      note($sformatf("%0d register accesses, %0.1f register clocks each on average", reg_accesses,
                     real'(reg_access_cycles) / real'(reg_accesses)));
    finish_bench();
  endtask

  initial begin
    wait (powered);
    if (test_name == "workload") begin
      test_workload(8, 1'b0, 500, 4000, "");
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "regions32") begin
      test_regions32();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "installs") begin
      test_installs();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "fetchloop") begin
      test_fetch_loop();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "core_reset") begin
      test_core_reset();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "cfg_reset") begin
      test_cfg_reset();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "collisions") begin
      test_collisions();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "limits") begin
      test_limits();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "model_cases") begin
      test_model_cases();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "credits") begin
      test_credits();
      end_test();
    end
  end

  initial begin
    wait (powered);
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  // Stop on simulated time too, in case the core clock stops
  initial begin
    #(200_000.0);
    fail("watchdog: simulation time ran out");
    finish_bench();
  end

endmodule
