diff -ruN a/tb/btb_ref_pkg.sv b/tb/btb_ref_pkg.sv
--- a/tb/btb_ref_pkg.sv
+++ b/tb/btb_ref_pkg.sv
@@ -26,6 +26,10 @@
   localparam bit [5:0] CNT_FIRST = CNT_LOOKUPS;
   localparam bit [5:0] CNT_LAST = CNT_INSTALLS_DROPPED;
 
+  // Learn counters, above the released range
+  localparam bit [5:0] CNT_LEARNS_LOST = 6'h1E;
+  localparam bit [5:0] CNT_REGIONS_REPLACED = 6'h1F;
+
   // Port figures
   localparam int REQUEST_CREDITS = 8;
   localparam int RESPONSE_CREDITS = 4;
@@ -42,6 +46,10 @@
   localparam int OUTGOING_THRESHOLD = 6;
   localparam int LINE_STORE_LINES = 64;
   localparam int OUTGOING_LINES = 24;
+  localparam int FILTER_SETS = 256;
+  localparam int FILTER_WAYS = 3;
+  localparam int MISS_QUEUE_DEPTH = 2;
+  localparam int LEARN_QUEUE_DEPTH = 4;
 
   typedef bit [99:0] entry_key_t;
 
@@ -73,6 +81,8 @@
       CNT_LINES_REJECTED: return "LINES_REJECTED";
       CNT_INSTALLS: return "INSTALLS";
       CNT_INSTALLS_DROPPED: return "INSTALLS_DROPPED";
+      CNT_LEARNS_LOST: return "LEARNS_LOST";
+      CNT_REGIONS_REPLACED: return "REGIONS_REPLACED";
       default: return $sformatf("unmapped 0x%02h", address);
     endcase
   endfunction
@@ -88,6 +98,7 @@
       REG_STATUS: return 32'h3;
       REG_BASE_LO: return 32'hffff_ffff;
       REG_BASE_HI: return 32'h3;
+      CNT_LEARNS_LOST, CNT_REGIONS_REPLACED: return 32'hffff_ffff;
       default: return is_counter(address) ? 32'hffff_ffff : 32'h0;
     endcase
   endfunction
@@ -671,4 +682,242 @@
     endfunction
   endclass
 
+  // Filter tag of a region, a fold of region[35:8] with zero stored as one
+  function automatic bit [9:0] filter_tag(bit [35:0] region);
+    bit [9:0] folded;
+    folded = region[17:8] ^ region[27:18] ^ {2'b00, region[35:28]};
+    if (folded == 10'd0) folded = 10'd1;
+    return folded;
+  endfunction
+
+  // Spill filter as the learn counters see it, stepped once per core cycle: the miss and
+  // learn queues, the shared port and the rows. Probes are left out, because one starts only
+  // when both queues are empty and never writes its row. A matching miss is taken to find a
+  // staging line free.
+  class btb_filter_model;
+    bit [9:0] tags[FILTER_SETS][FILTER_WAYS];
+    bit [1:0] pointer[FILTER_SETS];
+    bit miss_in_valid;
+    bit [35:0] miss_in_region;
+    bit [35:0] misses[$];
+    bit [35:0] learns[$];
+    bit op_valid;
+    bit op_learn;
+    bit [35:0] op_region;
+    bit request_valid;
+    bit [35:0] request_region;
+
+    // Events of the last step
+    bit learn_lost;
+    bit region_replaced;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      clear_rows();
+      misses.delete();
+      learns.delete();
+      miss_in_valid = 1'b0;
+      miss_in_region = '0;
+      op_valid = 1'b0;
+      op_learn = 1'b0;
+      op_region = '0;
+      request_valid = 1'b0;
+      request_region = '0;
+      learn_lost = 1'b0;
+      region_replaced = 1'b0;
+    endfunction
+
+    function void clear_rows();
+      for (int set = 0; set < FILTER_SETS; set++) begin
+        for (int way = 0; way < FILTER_WAYS; way++) tags[set][way] = '0;
+        pointer[set] = '0;
+      end
+    endfunction
+
+    function bit idle();
+      return !miss_in_valid && misses.size() == 0 && learns.size() == 0 && !op_valid && !request_valid;
+    endfunction
+
+    // Learns waiting or being looked up
+    function int learns_pending();
+      return learns.size() + int'(op_valid && op_learn);
+    endfunction
+
+    function bit holds(bit [35:0] region);
+      for (int way = 0; way < FILTER_WAYS; way++)
+        if (tags[region[7:0]][way] == filter_tag(region)) return 1'b1;
+      return 1'b0;
+    endfunction
+
+    function int ways_used(bit [7:0] set);
+      int used;
+      used = 0;
+      for (int way = 0; way < FILTER_WAYS; way++) used += int'(tags[set][way] != '0);
+      return used;
+    endfunction
+
+    // One cycle with the filter's inputs of that cycle: fill_en, the miss pins (registered at
+    // its end), a learn request with its region, and a group read grant
+    function void step(bit fill, bit icm_valid, bit [35:0] icm_region, bit learn_valid,
+                       bit [35:0] learn_region, bit read_grant);
+      bit [7:0] set;
+      bit [9:0] tag;
+      bit present;
+      bit full;
+      bit miss_issue;
+      bit learn_write;
+      bit write_back;
+      bit miss_waiting;
+      bit start_miss;
+      bit start_learn;
+      bit miss_push;
+      bit learn_push;
+      int victim;
+
+      // Compare the row read last cycle
+      set = op_region[7:0];
+      tag = filter_tag(op_region);
+      present = 1'b0;
+      full = 1'b1;
+      for (int way = 0; way < FILTER_WAYS; way++) begin
+        if (tags[set][way] == tag) present = 1'b1;
+        if (tags[set][way] == '0) full = 1'b0;
+      end
+      miss_issue = op_valid && !op_learn && present && fill;
+      learn_write = op_valid && op_learn && !present;
+      write_back = miss_issue || learn_write;
+      learn_lost = learn_valid && learns.size() == LEARN_QUEUE_DEPTH;
+      region_replaced = learn_write && full;
+
+      // Write the row back: a group read empties the region's way, and a learn takes the
+      // first empty way or the one that the pointer names
+      if (miss_issue) begin
+        for (int way = 0; way < FILTER_WAYS; way++)
+          if (tags[set][way] == tag) tags[set][way] = '0;
+      end
+      if (learn_write) begin
+        victim = -1;
+        for (int way = 0; way < FILTER_WAYS; way++)
+          if (victim < 0 && tags[set][way] == '0) victim = way;
+        if (victim < 0) victim = (pointer[set] == 2'd1 || pointer[set] == 2'd2) ? int'(pointer[set]) : 0;
+        tags[set][victim] = tag;
+        pointer[set] = pointer[set] == 2'd0 ? 2'd1 : pointer[set] == 2'd1 ? 2'd2 : 2'd0;
+      end
+
+      // Start the next operation, misses ahead of learns, in a cycle without a write-back
+      miss_waiting = misses.size() != 0 && (!request_valid || read_grant);
+      start_miss = !write_back && miss_waiting;
+      start_learn = !write_back && !miss_waiting && learns.size() != 0;
+      miss_push = miss_in_valid && misses.size() < MISS_QUEUE_DEPTH;
+      learn_push = learn_valid && learns.size() < LEARN_QUEUE_DEPTH;
+
+      // Raise the group read, or drop it on its grant
+      if (miss_issue) begin
+        request_valid = 1'b1;
+        request_region = op_region;
+      end else if (read_grant) begin
+        request_valid = 1'b0;
+      end
+
+      op_valid = start_miss || start_learn;
+      op_learn = start_learn;
+      if (start_miss) op_region = misses.pop_front();
+      else if (start_learn) op_region = learns.pop_front();
+      if (miss_push) misses.push_back(miss_in_region);
+      if (learn_push) learns.push_back(learn_region);
+      miss_in_valid = icm_valid && fill;
+      miss_in_region = icm_region;
+    endfunction
+  endclass
+
+  // Values that an event counter may hold from each cycle on. It is a range where the bench
+  // cannot order an event against a register write or the filter's state is not known.
+  class btb_count_range;
+    longint cycles[$];
+    longint lows[$];
+    longint highs[$];
+
+    function new();
+      reset(0);
+    endfunction
+
+    function void reset(longint cycle);
+      cycles.delete();
+      lows.delete();
+      highs.delete();
+      set(cycle, 0, 0);
+    endfunction
+
+    function void set(longint cycle, longint low, longint high);
+      if (cycles.size() != 0 && cycles[$] >= cycle) begin
+        lows[$] = low;
+        highs[$] = high;
+        return;
+      end
+      cycles.push_back(cycle);
+      lows.push_back(low);
+      highs.push_back(high);
+    endfunction
+
+    function longint low();
+      return lows[$];
+    endfunction
+
+    function longint high();
+      return highs[$];
+    endfunction
+
+    function void count(longint cycle);
+      set(cycle, low() + 1, high() + 1);
+    endfunction
+
+    function void widen(longint cycle, int events);
+      set(cycle, low(), high() + events);
+    endfunction
+
+    // Last entry at or before a cycle
+    function int find(longint cycle);
+      for (int i = cycles.size() - 1; i > 0; i--) if (cycles[i] <= cycle) return i;
+      return 0;
+    endfunction
+
+    function longint low_at(longint cycle);
+      return lows[find(cycle)];
+    endfunction
+
+    function longint high_at(longint cycle);
+      return highs[find(cycle)];
+    endfunction
+
+    function bit changed_after(longint cycle);
+      return cycles[$] > cycle;
+    endfunction
+
+    // A write between cycles from and to clears every event up to two cycles before it, and
+    // an event in the write's own cycle is lost too
+    function void clear(longint cycle, longint from, longint to);
+      longint cleared_low;
+      cleared_low = low() - high_at(to);
+      set(cycle, cleared_low < 0 ? 0 : cleared_low, high() - low_at(from - 3));
+    endfunction
+
+    // The 32-bit counter wraps, so a value stands for every count equal to it modulo 2^32
+    function longint first_count(bit [31:0] value, longint low_count);
+      return low_count + ((longint'(value) - low_count) & 64'h0000_0000_ffff_ffff);
+    endfunction
+
+    function bit allows(bit [31:0] value, longint from, longint to);
+      return first_count(value, low_at(from)) <= high_at(to);
+    endfunction
+
+    function void adopt(longint cycle, bit [31:0] value);
+      longint count;
+      count = first_count(value, low());
+      set(cycle, count, count);
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/ruff_btb_tb.sv b/tb/ruff_btb_tb.sv
--- a/tb/ruff_btb_tb.sv
+++ b/tb/ruff_btb_tb.sv
@@ -4554,6 +4554,8 @@
                      round, traffic_regions, traffic_evict_percent, traffic_fetch_percent,
                      traffic_far_percent, llc.latency_min, llc.latency_max));
       traffic_start(traffic_regions);
+      reg_read_background(CNT_LEARNS_LOST);
+      reg_read_background(CNT_REGIONS_REPLACED);
       for (int step = 0; step < 8; step++) begin
         wait_edges(40 + int'($urandom_range(60)));
         if ($urandom_range(5) == 0) begin
@@ -4609,7 +4611,644 @@
           check_counters("after a random round");
         end
       endcase
+      begin
+        bit [31:0] lost;
+        bit [31:0] replaced;
+        check_learn_counters($sformatf("after round %0d", round), lost, replaced);
+      end
+    end
+    note($sformatf("learn counters: %0d reads matched the filter model exactly, %0d within its range",
+                   learn_reads_exact, learn_reads_ranged));
+  endtask
+
+  // Learn counter model
+
+  // The model runs a few cycles behind the pins, because a learn request shows as the first
+  // beat of its line write three cycles later, and its region only with the second beat.
+  localparam int LEARN_MODEL_LAG = 6;
+
+  // The model takes every matching miss to find a staging line free, so it stops trusting
+  // its state from 40 reads outstanding, well short of the 64 lines
+  localparam int STAGING_GUARD = 40;
+
+  btb_filter_model filter_model = new;
+  btb_count_range lost_count = new;
+  btb_count_range replaced_count = new;
+  bit learn_model_exact = 1'b1;
+  longint learn_model_cycle = 0;
+  longint learn_model_reset_edge = 0;
+  longint learn_request_edge = -1;
+  longint learn_walk_until = -1;
+  int learn_write_next = 0;
+  int learn_read_next = 0;
+  bit learn_grant_next = 1'b0;
+  bit learn_icm[longint];
+  bit [35:0] learn_icm_region[longint];
+  int learn_fill[longint];
+  btb_reg_op learn_base_writes[$];
+  btb_reg_op learn_clears[$];
+  btb_reg_op learn_reads[$];
+  bit learn_ack_last = 1'b0;
+  int learn_reads_exact = 0;
+  int learn_reads_ranged = 0;
+
+  function automatic btb_count_range learn_count_of(bit [5:0] address);
+    return address == CNT_LEARNS_LOST ? lost_count : replaced_count;
+  endfunction
+
+  function automatic bit learn_model_settled();
+    return learn_model_exact && lost_count.low() == lost_count.high() &&
+           replaced_count.low() == replaced_count.high();
+  endfunction
+
+  // fill_en as the core side may hold it: 0, 1, or -1 while a CTRL write may change it
+  function automatic int fill_state();
+    btb_reg_op pending;
+    if (!ctrl_write_pending) return int'(ctrl_model[1]);
+    pending = null;
+    if (reg_current != null && reg_current.write && reg_current.address == REG_CTRL) pending = reg_current;
+    foreach (reg_queue[i])
+      if (pending == null && reg_queue[i].write && reg_queue[i].address == REG_CTRL) pending = reg_queue[i];
+    if (pending != null && pending.wdata[1] == ctrl_model[1]) return int'(ctrl_model[1]);
+    return -1;
+  endfunction
+
+  // Stop trusting the model's filter state until the filter is cleared. Learns that it holds
+  // may then replace a region or not, and each later learn may be lost or replace one.
+  function automatic void learn_model_lose(string reason);
+    if (!learn_model_exact) return;
+    learn_model_exact = 1'b0;
+    replaced_count.widen(learn_model_cycle, filter_model.learns_pending());
+    note($sformatf("learn counter model: %s, so the learn counters are held to a range until the filter is cleared",
+                   reason));
+  endfunction
+
+  function automatic void learn_model_reset();
+    filter_model.reset();
+    lost_count.reset(cycle);
+    replaced_count.reset(cycle);
+    learn_model_exact = 1'b1;
+    learn_model_cycle = cycle + 1;
+    learn_model_reset_edge = cycle;
+    learn_request_edge = -1;
+    learn_walk_until = -1;
+    learn_write_next = write_addresses.size();
+    learn_read_next = read_log.size();
+    learn_grant_next = 1'b0;
+    learn_icm.delete();
+    learn_icm_region.delete();
+    learn_fill.delete();
+    learn_base_writes.delete();
+    learn_clears.delete();
+  endfunction
+
+  // Sample the miss pins and fill_en at each rising edge, where the bench holds them steady,
+  // and step the model up to a few cycles back
+  always @(posedge core_clk) learn_model_sample();
+
+  function automatic void learn_model_sample();
+    if (!core_running) begin
+      learn_model_reset();
+      return;
+    end
+    learn_icm[cycle] = icm_valid === 1'b1;
+    learn_icm_region[cycle] = icm_addr[47:12];
+    learn_fill[cycle] = fill_state();
+    if (llc.outstanding_reads() >= STAGING_GUARD) learn_model_lose("the staging store may be full");
+    while (learn_model_cycle <= cycle - LEARN_MODEL_LAG) begin
+      learn_model_step(learn_model_cycle);
+      learn_model_cycle++;
+    end
+    learn_check_reads();
+  endfunction
+
+  // One cycle of the filter, with its inputs rebuilt from the pins
+  function automatic void learn_model_step(longint step);
+    bit learn_valid;
+    bit [35:0] learn_region;
+    bit read_grant;
+    bit icm;
+    int fill;
+    btb_reg_op op;
+
+    // Apply the base and counter writes acknowledged before this cycle. A performed base write
+    // finds the filter idle, and its clear walk runs some time before the acknowledge and for
+    // 256 cycles after it.
+    while (learn_base_writes.size() != 0 && learn_base_writes[0].ack_edge < step) begin
+      op = learn_base_writes.pop_front();
+      if (!filter_model.idle() || learn_request_edge >= op.request_edge)
+        learn_model_lose("a filter request met a base write");
+      filter_model.reset();
+      learn_model_exact = 1'b1;
+      learn_walk_until = op.ack_edge + CLEAR_WALK_CYCLES + 4;
+    end
+    while (learn_clears.size() != 0 && learn_clears[0].ack_edge < step) begin
+      op = learn_clears.pop_front();
+      learn_count_of(op.address).clear(step, op.request_edge, op.ack_edge);
+    end
+
+    // Take the learn request three cycles before the first beat of each line write
+    learn_valid = 1'b0;
+    learn_region = '0;
+    while (learn_write_next < write_edges.size() && write_edges[learn_write_next] - 3 <= step) begin
+      if (write_edges[learn_write_next] - 3 < step) begin
+        learn_model_lose("a line write was seen too late");
+      end else begin
+        learn_valid = 1'b1;
+        learn_region = write_regions[learn_write_next];
+        if (learn_region == '0) learn_model_lose("the region of a line write is not known");
+      end
+      learn_write_next++;
     end
+
+    // Take a read four cycles before its beat. It is the filter's group read when one is
+    // raised, since group reads go first, and its grant reaches the filter a cycle later.
+    read_grant = learn_grant_next;
+    learn_grant_next = 1'b0;
+    while (learn_read_next < read_log.size() && read_log[learn_read_next].issue_edge - 4 <= step) begin
+      if (read_log[learn_read_next].issue_edge - 4 < step) begin
+        learn_model_lose("a read was seen too late");
+      end else if (filter_model.request_valid) begin
+        learn_grant_next = 1'b1;
+        if (read_log[learn_read_next].address[13:0] != filter_model.request_region[13:0])
+          learn_model_lose("a group read went to another line than the model's");
+      end else if (read_log[learn_read_next].may_group && !read_log[learn_read_next].may_merge) begin
+        learn_model_lose("a group read issued that the model did not raise");
+      end
+      learn_read_next++;
+    end
+
+    // Check that fill_en is known where it matters
+    icm = learn_icm.exists(step) ? learn_icm[step] : 1'b0;
+    fill = learn_fill.exists(step) ? learn_fill[step] : 0;
+    if (fill < 0 && (icm || (filter_model.op_valid && !filter_model.op_learn)))
+      learn_model_lose("a miss met a CTRL write that may change fill_en");
+    if ((icm && fill != 0) || learn_valid) begin
+      learn_request_edge = step;
+      if (step <= learn_walk_until) learn_model_lose("a filter request arrived during a possible clear walk");
+    end
+
+    // Step the filter and count its events
+    if (learn_valid && !learn_model_exact) begin
+      lost_count.widen(step, 1);
+      replaced_count.widen(step, 1);
+    end
+    filter_model.step(fill == 1, icm, learn_icm_region.exists(step) ? learn_icm_region[step] : '0,
+                      learn_valid, learn_region, read_grant);
+    if (learn_model_exact && filter_model.learn_lost) lost_count.count(step);
+    if (learn_model_exact && filter_model.region_replaced) replaced_count.count(step);
+    learn_icm.delete(step);
+    learn_icm_region.delete(step);
+    learn_fill.delete(step);
+  endfunction
+
+  // Compare each read of a learn counter with the model once the model has passed it. A read
+  // returns the count of some cycle between its request and its acknowledge, and a count
+  // takes an event three cycles after the filter's.
+  function automatic void learn_check_reads();
+    btb_reg_op op;
+    btb_count_range count;
+    while (learn_reads.size() != 0 && learn_reads[0].ack_edge < learn_model_cycle) begin
+      op = learn_reads.pop_front();
+      if (op.request_edge <= learn_model_reset_edge || op.epoch != epoch) continue;
+      count = learn_count_of(op.address);
+      if (!count.allows(op.rdata, op.request_edge - 4, op.ack_edge)) begin
+        fail($sformatf("%s reads %0d, the filter model allows %0d to %0d", register_name(op.address),
+                       op.rdata, count.low_at(op.request_edge - 4), count.high_at(op.ack_edge)));
+        continue;
+      end
+      if (count.low_at(op.request_edge - 4) == count.high_at(op.ack_edge)) begin
+        learn_reads_exact++;
+      end else begin
+        learn_reads_ranged++;
+        if (!count.changed_after(op.request_edge - 4)) count.adopt(learn_model_cycle, op.rdata);
+      end
+    end
+  endfunction
+
+  // Note each acknowledged access to a learn counter or the base, at the falling edge where
+  // the bench first sees cfg_ack. A base write counts as performed with CTRL at zero and
+  // nothing outstanding at the LLC.
+  always @(negedge cfg_clk) learn_access_sample();
+
+  function automatic void learn_access_sample();
+    bit ack;
+    btb_reg_op op;
+    ack = cfg_ack === 1'b1;
+    if (ack && !learn_ack_last && reg_current != null) begin
+      op = make_reg_op(reg_current.write, reg_current.address, reg_current.wdata);
+      op.rdata = cfg_rdata;
+      op.request_edge = reg_current.request_edge;
+      op.ack_edge = cycle;
+      op.epoch = reg_current.epoch;
+      if (op.address == CNT_LEARNS_LOST || op.address == CNT_REGIONS_REPLACED) begin
+        if (op.write) learn_clears.push_back(op);
+        else learn_reads.push_back(op);
+      end else if (op.write && (op.address == REG_BASE_LO || op.address == REG_BASE_HI) && ctrl_model == 0 &&
+                   !ctrl_write_pending && llc.outstanding_reads() == 0 && !llc.write_open) begin
+        learn_base_writes.push_back(op);
+      end
+    end
+    learn_ack_last = ack;
+  endfunction
+
+  // Read both learn counters; the read monitor holds them to the model
+  task automatic check_learn_counters(string context_text, output bit [31:0] lost, output bit [31:0] replaced);
+    reg_read(CNT_LEARNS_LOST, lost);
+    reg_read(CNT_REGIONS_REPLACED, replaced);
+    wait_edges(LEARN_MODEL_LAG + 2);
+    note($sformatf("%s: LEARNS_LOST %0d, REGIONS_REPLACED %0d, %0s", context_text, lost, replaced,
+                   choose(learn_model_settled(), "as the filter model counts", "within the filter model's range")));
+  endtask
+
+  // Test: learn counters
+
+  int learn_case_index = 100;
+  bit [7:0] learn_case_set = 8'h40;
+  bit learn_case_sets[bit [7:0]];
+  bit learn_case_lines[bit [13:0]];
+  bit learn_case_tags[bit [17:0]];
+  bit [7:0] learn_miss_set = 8'h00;
+
+  // A filter set that no case has used and the model holds empty
+  function automatic bit [7:0] fresh_filter_set();
+    for (int tries = 0; tries < FILTER_SETS; tries++) begin
+      learn_case_set++;
+      if (!learn_case_sets.exists(learn_case_set) && filter_model.ways_used(learn_case_set) == 0) begin
+        learn_case_sets[learn_case_set] = 1'b1;
+        return learn_case_set;
+      end
+    end
+    fail("bench setup: no empty filter set is left");
+    return learn_case_set;
+  endfunction
+
+  // A region of a filter set, with an LLC line and a tag of its own
+  function automatic bit [35:0] learn_case_region(bit [7:0] set);
+    bit [35:0] region;
+    for (int tries = 0; tries < 1000; tries++) begin
+      learn_case_index++;
+      region = set_region(set, learn_case_index);
+      if (!learn_case_lines.exists(region[13:0]) && !learn_case_tags.exists({set, filter_tag(region)})) begin
+        learn_case_lines[region[13:0]] = 1'b1;
+        learn_case_tags[{set, filter_tag(region)}] = 1'b1;
+        return region;
+      end
+    end
+    fail($sformatf("bench setup: no free line is left in filter set %02h", set));
+    return region;
+  endfunction
+
+  // Hold the filter port with a miss in every cycle, in a set that holds nothing
+  function automatic void hold_filter_port(int cycles);
+    for (int i = 0; i < cycles; i++) miss_queue.push_back({4'hd, 24'($urandom), learn_miss_set, 12'h0});
+  endfunction
+
+  // Offer a full group of each region at once, and wait until every entry is taken
+  task automatic offer_full_groups(bit [35:0] regions[$]);
+    int waited;
+    foreach (regions[i]) begin
+      btb_entry group[$];
+      spread_group(regions[i], i, group);
+      foreach (group[j]) evict_queue.push_back(make_eviction(group[j], '0));
+    end
+    waited = 0;
+    while (evict_queue.size() != 0 && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (evict_queue.size() != 0) begin
+      fail("offered groups were not taken");
+      evict_queue.delete();
+    end
+  endtask
+
+  // Read both learn counters once the block is quiet, where the model must know them exactly
+  task automatic read_learn_counters(string context_text, output bit [31:0] lost, output bit [31:0] replaced);
+    wait_quiet();
+    check_learn_counters(context_text, lost, replaced);
+    if (!learn_model_settled())
+      fail($sformatf("%s: the filter model does not know the learn counters exactly", context_text));
+  endtask
+
+  task automatic expect_learn_counters(string context_text, bit [31:0] lost, bit [31:0] replaced);
+    bit [31:0] lost_now;
+    bit [31:0] replaced_now;
+    read_learn_counters(context_text, lost_now, replaced_now);
+    if (lost_now != lost)
+      fail($sformatf("%s: LEARNS_LOST reads %0d, expected %0d", context_text, lost_now, lost));
+    if (replaced_now != replaced)
+      fail($sformatf("%s: REGIONS_REPLACED reads %0d, expected %0d", context_text, replaced_now, replaced));
+  endtask
+
+  // Line writes while misses hold the filter port: four learns wait and the rest are lost,
+  // while REGIONS_REPLACED sees no event (R13-6)
+  task automatic case_learns_lost(int writes);
+    bit [35:0] regions[$];
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    int beats;
+    int start;
+    int written;
+    note($sformatf("learn counters: %0d line writes while misses hold the filter port", writes));
+    read_learn_counters("before the learn burst", lost, replaced);
+    for (int i = 0; i < writes; i++) regions.push_back(learn_case_region(fresh_filter_set()));
+
+    // Hold the port, spend the credits in hand on four writes, then release the rest
+    written = write_addresses.size();
+    llc.hold_credits = 1'b1;
+    hold_filter_port(100 + 16 * writes);
+    wait_edges(4);
+    offer_full_groups(regions);
+    wait_edges(20);
+    return_credits(2 * writes, 2 * writes + 20, beats, start);
+    llc.hold_credits = 1'b0;
+    llc.release_credits = 0;
+    if (write_addresses.size() - written != writes)
+      fail($sformatf("%0d line writes in the learn burst, expected %0d", write_addresses.size() - written, writes));
+    expect_learn_counters($sformatf("%0d learns with the port held", writes), lost + 32'(writes - LEARN_QUEUE_DEPTH),
+                          replaced);
+  endtask
+
+  // Ten regions of one filter set. The fourth and later replace a live tag, a learn of a
+  // region that the set holds writes nothing, and a way that a group read emptied takes the
+  // next region without a count, for each way in turn. LEARNS_LOST sees no event.
+  task automatic case_regions_replaced();
+    bit [7:0] set;
+    bit [35:0] regions[$];
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    btb_read read;
+    int expected;
+    note("learn counters: ten regions learned into one filter set");
+    set = fresh_filter_set();
+    for (int i = 0; i < 10; i++) regions.push_back(learn_case_region(set));
+    read_learn_counters("before the set fills", lost, replaced);
+
+    // Learn six regions one at a time
+    expected = 0;
+    for (int i = 0; i < 6; i++) begin
+      learn_region(regions[i], i);
+      if (i >= FILTER_WAYS) expected++;
+      expect_learn_counters($sformatf("region %0d of one set learned", i + 1), lost, replaced + 32'(expected));
+    end
+
+    // Learn a region that the set holds
+    if (!filter_model.holds(regions[5])) fail("bench setup: the newest region of the set is not held");
+    learn_region(regions[5], 11);
+    expect_learn_counters("a held region learned again", lost, replaced + 32'(expected));
+
+    // Empty each way in turn by a group read of its region, and learn a region into it
+    for (int way = 0; way < FILTER_WAYS; way++) begin
+      bit [35:0] held;
+      held = '0;
+      for (int i = 0; i < 6 + way; i++)
+        if (filter_model.tags[set][way] == filter_tag(regions[i])) held = regions[i];
+      if (held == '0) fail($sformatf("bench setup: no region of the case is held in way %0d", way));
+      fill_region(held, read);
+      wait_edges(60);
+      if (filter_model.ways_used(set) != FILTER_WAYS - 1)
+        fail($sformatf("bench setup: %0d ways of the set in use after its group read", filter_model.ways_used(set)));
+      learn_region(regions[6 + way], 6 + way);
+      expect_learn_counters($sformatf("a region learned into emptied way %0d", way), lost, replaced + 32'(expected));
+    end
+
+    // Learn into the full set again
+    learn_region(regions[9], 9);
+    expected++;
+    expect_learn_counters("a region learned into the full set", lost, replaced + 32'(expected));
+  endtask
+
+  // Clear one learn counter while its events arrive every other cycle, from a write started
+  // a few edges later in each round. The other counter sees no event, so its clock gate stays
+  // closed, and keeps its value (R13-3).
+  task automatic case_clear_while_counting(bit replacing, int rounds, bit [7:0] full_set);
+    bit [5:0] address;
+    int met;
+    address = replacing ? CNT_REGIONS_REPLACED : CNT_LEARNS_LOST;
+    note($sformatf("learn counters: %s cleared while it counts", register_name(address)));
+    met = 0;
+    for (int round = 0; round < rounds; round++) begin
+      bit [35:0] regions[$];
+      bit [31:0] lost;
+      bit [31:0] replaced;
+      btb_reg_op op;
+      int beats;
+      int start;
+      read_learn_counters($sformatf("before clear %0d of %s", round + 1, register_name(address)), lost, replaced);
+      for (int i = 0; i < 12; i++) regions.push_back(learn_case_region(replacing ? full_set : fresh_filter_set()));
+
+      // Close twelve groups, four of them written on the credits in hand
+      llc.hold_credits = 1'b1;
+      if (!replacing) hold_filter_port(320);
+      offer_full_groups(regions);
+      wait_edges(10);
+
+      // Release the other eight writes against the clear
+      op = make_reg_op(1'b1, address, 32'hffff_ffff);
+      reg_queue.push_back(op);
+      while (!op.started) @(posedge core_clk);
+      wait_edges(round);
+      return_credits(16, 30, beats, start);
+      while (!op.done) @(posedge core_clk);
+      llc.hold_credits = 1'b0;
+      llc.release_credits = 0;
+      wait_edges(LEARN_MODEL_LAG + 2);
+      if (learn_count_of(address).low() != learn_count_of(address).high()) met++;
+
+      // Check that the other counter kept its value
+      begin
+        bit [31:0] lost_now;
+        bit [31:0] replaced_now;
+        read_learn_counters($sformatf("after clear %0d of %s", round + 1, register_name(address)), lost_now,
+                            replaced_now);
+        if (replacing && lost_now != lost)
+          fail($sformatf("LEARNS_LOST moved from %0d to %0d while only REGIONS_REPLACED counted", lost, lost_now));
+        if (!replacing && replaced_now != replaced)
+          fail($sformatf("REGIONS_REPLACED moved from %0d to %0d while only LEARNS_LOST counted", replaced,
+                         replaced_now));
+      end
+    end
+    note($sformatf("learn counters: %0d of %0d clears of %s met its events", met, rounds, register_name(address)));
+    if (met == 0) fail($sformatf("no clear of %s met its events", register_name(address)));
+  endtask
+
+  // Clear both learn counters while no event arrives
+  task automatic case_quiet_clears();
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    note("learn counters: both cleared while quiet");
+    read_learn_counters("before the quiet clears", lost, replaced);
+    if (lost == 0 || replaced == 0) fail("bench setup: a learn counter is zero before its clear");
+    reg_write(CNT_LEARNS_LOST, 32'h0);
+    expect_learn_counters("LEARNS_LOST cleared while quiet", 0, replaced);
+    reg_write(CNT_REGIONS_REPLACED, 32'h8000_0001);
+    expect_learn_counters("REGIONS_REPLACED cleared while quiet", 0, 0);
+  endtask
+
+  // Count far enough to carry into bit 7 of LEARNS_LOST and bit 6 of REGIONS_REPLACED
+  task automatic case_long_counts();
+    bit [35:0] regions[$];
+    bit [7:0] sets[$];
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    int written;
+    note("learn counters: 132 learns lost and 69 regions replaced");
+    read_learn_counters("before the long counts", lost, replaced);
+
+    // Lose every learn behind the first four while misses hold the port
+    for (int i = 0; i < LEARN_QUEUE_DEPTH; i++) regions.push_back(learn_case_region(fresh_filter_set()));
+    for (int i = 0; i < 3; i++) sets.push_back(fresh_filter_set());
+    for (int i = 0; i < 132; i++) regions.push_back(learn_case_region(sets[i % 3]));
+    written = write_addresses.size();
+    hold_filter_port(200 + 16 * regions.size());
+    wait_edges(4);
+    offer_full_groups(regions);
+    for (int waited = 0; write_addresses.size() - written < regions.size() && waited < 1000; waited++)
+      @(posedge core_clk);
+    if (miss_queue.size() == 0) fail("the misses ended before the last line write of the long count");
+    expect_learn_counters("after 136 learns with the port held", lost + 32'd132, replaced);
+
+    // Fill three sets, then replace 23 regions in each
+    regions.delete();
+    sets.delete();
+    for (int i = 0; i < 3; i++) sets.push_back(fresh_filter_set());
+    for (int i = 0; i < 3 * (FILTER_WAYS + 23); i++) regions.push_back(learn_case_region(sets[i % 3]));
+    offer_full_groups(regions);
+    expect_learn_counters("after 78 learns into three sets", lost + 32'd132, replaced + 32'd69);
+  endtask
+
+  // Addresses one bit away from a learn counter read zero after a write, or the released
+  // counter there is cleared, and the learn counters keep their values. Addresses above
+  // the counters read zero.
+  task automatic case_counter_addresses();
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    note("learn counters: addresses one bit away");
+    read_learn_counters("before the neighbouring addresses", lost, replaced);
+    if (lost == 0 || replaced == 0) fail("bench setup: a learn counter is zero before the neighbouring addresses");
+    for (int counter = 0; counter < 2; counter++) begin
+      for (int position = 0; position < 6; position++) begin
+        bit [5:0] neighbour;
+        neighbour = (counter == 0 ? CNT_LEARNS_LOST : CNT_REGIONS_REPLACED) ^ 6'(1 << position);
+        if (neighbour == CNT_LEARNS_LOST || neighbour == CNT_REGIONS_REPLACED) continue;
+        reg_write(neighbour, 32'hffff_ffff);
+        reg_expect(neighbour, 32'h0, "address next to a learn counter, after a write");
+      end
+    end
+    expect_learn_counters("after writes next to the learn counters", lost, replaced);
+    for (int address = 6'h20; address <= 6'h3f; address++) reg_expect(6'(address), 32'h0, "address above the counters");
+  endtask
+
+  // A register-port reset in a burst of replacements: both counters keep their values, and
+  // the first access after the reset reads LEARNS_LOST unchanged
+  task automatic case_learn_cfg_reset(bit [7:0] full_set);
+    bit [35:0] regions[$];
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    btb_reg_op op;
+    int beats;
+    int start;
+    note("learn counters: register-port reset in a burst of replacements");
+    read_learn_counters("before the register-port reset", lost, replaced);
+    if (lost == 0) fail("bench setup: LEARNS_LOST is zero before the register-port reset");
+    for (int i = 0; i < 12; i++) regions.push_back(learn_case_region(full_set));
+    llc.hold_credits = 1'b1;
+    offer_full_groups(regions);
+
+    // Reset the register port while the last eight writes go
+    cfg_hold_request = 5;
+    while (cfg_rst_n) @(posedge core_clk);
+    op = make_reg_op(1'b0, CNT_LEARNS_LOST, 32'h0);
+    reg_queue.push_back(op);
+    return_credits(16, 10, beats, start);
+    while (!op.done) @(posedge core_clk);
+    llc.hold_credits = 1'b0;
+    llc.release_credits = 0;
+    if (op.rdata != lost)
+      fail($sformatf("LEARNS_LOST reads %0d in the first access after a register-port reset, expected %0d",
+                     op.rdata, lost));
+    expect_learn_counters("after the register-port reset", lost, replaced + 32'd12);
+  endtask
+
+  // A core reset while learns are lost: both counters read zero in the first accesses after
+  // the clear walk, and LEARNS_LOST counts from zero afterwards
+  task automatic case_learn_core_reset();
+    bit [35:0] regions[$];
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    btb_reg_op lost_op;
+    btb_reg_op replaced_op;
+    int beats;
+    int start;
+    note("learn counters: core reset while learns are lost");
+    read_learn_counters("before the core reset", lost, replaced);
+    if (lost == 0 || replaced == 0) fail("bench setup: a learn counter is zero before the core reset");
+    for (int i = 0; i < 12; i++) regions.push_back(learn_case_region(fresh_filter_set()));
+    llc.hold_credits = 1'b1;
+    hold_filter_port(240);
+    offer_full_groups(regions);
+    return_credits(8, 6, beats, start);
+
+    // Reset the core, and queue both reads during the reset
+    reset_stimulus = 1'b1;
+    core_hold_request = 6;
+    while (core_rst_n) @(posedge core_clk);
+    miss_queue.delete();
+    evict_queue.delete();
+    llc.hold_credits = 1'b0;
+    llc.release_credits = 0;
+    lost_op = make_reg_op(1'b0, CNT_LEARNS_LOST, 32'h0);
+    replaced_op = make_reg_op(1'b0, CNT_REGIONS_REPLACED, 32'h0);
+    reg_queue.push_back(lost_op);
+    reg_queue.push_back(replaced_op);
+    wait_ready();
+    reset_stimulus = 1'b0;
+    while (!replaced_op.done) @(posedge core_clk);
+    if (lost_op.ack_edge <= ready_edge) fail("a learn counter read completed during the clear walk");
+    if (lost_op.rdata != 32'h0) fail($sformatf("LEARNS_LOST reads %0d after a core reset", lost_op.rdata));
+    if (replaced_op.rdata != 32'h0) fail($sformatf("REGIONS_REPLACED reads %0d after a core reset", replaced_op.rdata));
+
+    // Count from zero again
+    setup(34'h0_1e1f_4d00, 32'h3);
+    expect_learn_counters("after the core reset", 0, 0);
+    case_learns_lost(5);
+  endtask
+
+  // The register-port reset test runs first, as released, because sign-off takes at most
+  // twelve runs and this run stands in for it
+  task automatic test_learn_counters();
+    bit [31:0] lost;
+    bit [31:0] replaced;
+    bit [7:0] full_set;
+    test_cfg_reset();
+    edge_limit = cycle + 60000;
+    llc.latency_min = 8;
+    llc.latency_max = 12;
+    setup(34'h0_1e1f_3c00, 32'h3);
+    wait_quiet();
+    check_learn_counters("after the register-port reset test", lost, replaced);
+    learn_miss_set = fresh_filter_set();
+    case_learns_lost(7);
+    case_regions_replaced();
+
+    // Fill one set for the bursts of replacements
+    full_set = fresh_filter_set();
+    for (int i = 0; i < FILTER_WAYS; i++) learn_region(learn_case_region(full_set), i);
+    case_clear_while_counting(1'b0, 3, full_set);
+    case_clear_while_counting(1'b1, 3, full_set);
+    case_quiet_clears();
+    case_long_counts();
+    case_counter_addresses();
+
+    // Reset each domain with both counters moved from zero
+    case_learns_lost(6);
+    case_learn_cfg_reset(full_set);
+    case_learn_core_reset();
+    wait_quiet();
+    check_counters("after the learn counter cases");
+    note($sformatf("learn counters: %0d reads matched the filter model exactly, %0d within its range",
+                   learn_reads_exact, learn_reads_ranged));
   endtask
 
   // Test selection. Each test runs in a process of its own, which the simulator builds as a
@@ -4623,6 +5262,7 @@
     case (test_name)
       "workload", "regions32", "installs", "fetchloop", "core_reset", "cfg_reset", "collisions",
       "limits", "model_cases", "credits", "random": ;
+      "learn_counters": ;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_bench();
@@ -4725,6 +5365,14 @@
       end_test();
     end
   end
+
+  initial begin
+    wait (powered);
+    if (test_name == "learn_counters") begin
+      test_learn_counters();
+      end_test();
+    end
+  end
 
   // Stop on simulated time too, in case the core clock stops
   initial begin
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -26,6 +26,7 @@
   "+test=credits"
   "+test=random +seed=1"
   "+test=random +seed=2"
+  "+test=learn_counters"
 )
 
 if [ ! -f rtl/files.f ]; then
