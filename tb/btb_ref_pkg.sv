// Ruff-BTB reference model

`timescale 1ns/1ps

package btb_ref_pkg;

  // Register map
  localparam bit [5:0] REG_CTRL = 6'h00;
  localparam bit [5:0] REG_STATUS = 6'h01;
  localparam bit [5:0] REG_BASE_LO = 6'h02;
  localparam bit [5:0] REG_BASE_HI = 6'h03;
  localparam bit [5:0] CNT_LOOKUPS = 6'h10;
  localparam bit [5:0] CNT_LOOKUP_HITS = 6'h11;
  localparam bit [5:0] CNT_EVICTS_TAKEN = 6'h12;
  localparam bit [5:0] CNT_EVICTS_DISCARDED = 6'h13;
  localparam bit [5:0] CNT_VICTIMS = 6'h14;
  localparam bit [5:0] CNT_VICTIMS_DROPPED = 6'h15;
  localparam bit [5:0] CNT_LINES_WRITTEN = 6'h16;
  localparam bit [5:0] CNT_ENTRIES_DROPPED = 6'h17;
  localparam bit [5:0] CNT_LINES_MERGED = 6'h18;
  localparam bit [5:0] CNT_GROUP_READS = 6'h19;
  localparam bit [5:0] CNT_MISSES_DROPPED = 6'h1A;
  localparam bit [5:0] CNT_LINES_REJECTED = 6'h1B;
  localparam bit [5:0] CNT_INSTALLS = 6'h1C;
  localparam bit [5:0] CNT_INSTALLS_DROPPED = 6'h1D;
  localparam bit [5:0] CNT_FIRST = CNT_LOOKUPS;
  localparam bit [5:0] CNT_LAST = CNT_INSTALLS_DROPPED;

  // Port figures
  localparam int REQUEST_CREDITS = 8;
  localparam int RESPONSE_CREDITS = 4;
  localparam int STAGING_LINES = 64;
  localparam int CAM_REGIONS = 16;
  localparam int INSTALL_WAIT_LIMIT = 32;
  localparam int LOOKUP_LATENCY = 5;
  localparam int CLEAR_WALK_CYCLES = 256;
  localparam int SLOTS_PER_HALF = 6;
  localparam int SLOTS_PER_LINE = 12;
  localparam int FAR_MARKS = 5;
  localparam int FIRST_BIT = 8;
  localparam int MERGE_LIMIT = 12;
  localparam int OUTGOING_THRESHOLD = 6;
  localparam int LINE_STORE_LINES = 64;
  localparam int OUTGOING_LINES = 24;

  typedef bit [99:0] entry_key_t;

  typedef enum int {
    PROBE_ANY,
    PROBE_PRESENT,
    PROBE_ABSENT,
    PROBE_NO_HIT,
    PROBE_OBSERVE
  } probe_check_t;

  function automatic string register_name(bit [5:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_BASE_LO: return "BASE_LO";
      REG_BASE_HI: return "BASE_HI";
      CNT_LOOKUPS: return "LOOKUPS";
      CNT_LOOKUP_HITS: return "LOOKUP_HITS";
      CNT_EVICTS_TAKEN: return "EVICTS_TAKEN";
      CNT_EVICTS_DISCARDED: return "EVICTS_DISCARDED";
      CNT_VICTIMS: return "VICTIMS";
      CNT_VICTIMS_DROPPED: return "VICTIMS_DROPPED";
      CNT_LINES_WRITTEN: return "LINES_WRITTEN";
      CNT_ENTRIES_DROPPED: return "ENTRIES_DROPPED";
      CNT_LINES_MERGED: return "LINES_MERGED";
      CNT_GROUP_READS: return "GROUP_READS";
      CNT_MISSES_DROPPED: return "MISSES_DROPPED";
      CNT_LINES_REJECTED: return "LINES_REJECTED";
      CNT_INSTALLS: return "INSTALLS";
      CNT_INSTALLS_DROPPED: return "INSTALLS_DROPPED";
      default: return $sformatf("unmapped 0x%02h", address);
    endcase
  endfunction

  function automatic bit is_counter(bit [5:0] address);
    return address >= CNT_FIRST && address <= CNT_LAST;
  endfunction

  // Bits that a read may return
  function automatic bit [31:0] read_mask(bit [5:0] address);
    case (address)
      REG_CTRL: return 32'h3;
      REG_STATUS: return 32'h3;
      REG_BASE_LO: return 32'hffff_ffff;
      REG_BASE_HI: return 32'h3;
      default: return is_counter(address) ? 32'hffff_ffff : 32'h0;
    endcase
  endfunction

  // Branch entry
  class btb_entry;
    bit [47:0] pc = '0;
    bit [47:0] target = '0;
    bit [1:0] branch_type = '0;
    bit [1:0] confidence = '0;
    bit far_encoded = 1'b0;

    function bit [35:0] region();
      return pc[47:12];
    endfunction

    function bit [2:0] bank();
      return pc[7:5];
    endfunction

    function bit [7:0] set_index();
      return {pc[17:12], pc[9:8]};
    endfunction

    function entry_key_t key();
      return {pc, target, branch_type, confidence};
    endfunction

    function bit [111:0] evict_word(bit [11:0] reserved);
      return {reserved, confidence, branch_type, target, pc};
    endfunction

    function bit [63:0] pred_word();
      return {pc[11:0], confidence, branch_type, target};
    endfunction

    function bit near();
      return target_is_near(pc, target);
    endfunction

    function string image();
      return $sformatf("pc %012h target %012h type %0d conf %0d", pc, target, branch_type,
                       confidence);
    endfunction
  endclass

  // Objects are built by these functions and never by constructor arguments, which one
  // simulator passes wrongly.
  function automatic btb_entry make_entry(bit [47:0] pc, bit [47:0] target, bit [1:0] branch_type,
                                          bit [1:0] confidence);
    btb_entry entry;
    entry = new;
    entry.pc = pc;
    entry.target = target;
    entry.branch_type = branch_type;
    entry.confidence = confidence;
    return entry;
  endfunction

  function automatic btb_entry entry_from_key(entry_key_t key);
    return make_entry(key[99:52], key[51:4], key[3:2], key[1:0]);
  endfunction

  // Near when target - pc fits in 24 signed bits
  function automatic bit target_is_near(bit [47:0] pc, bit [47:0] target);
    bit [47:0] delta;
    delta = target - pc;
    return delta[47:23] == '0 || delta[47:23] == '1;
  endfunction

  // Hit rule as seen at the pins: the way's offset agrees with bits 11:5 of the fetch
  function automatic bit pred_fits_fetch(bit [47:0] fetch_address, bit [63:0] way);
    return way[63:57] == fetch_address[11:5];
  endfunction

  function automatic bit [47:0] pred_pc(bit [47:0] fetch_address, bit [63:0] way);
    return {fetch_address[47:12], way[63:52]};
  endfunction

  function automatic entry_key_t pred_key(bit [47:0] fetch_address, bit [63:0] way);
    return {pred_pc(fetch_address, way), way[47:0], way[49:48], way[51:50]};
  endfunction

  // Line format
  function automatic bit [39:0] near_slot(btb_entry entry);
    bit [47:0] delta;
    delta = entry.target - entry.pc;
    return {delta[23:0], entry.confidence, entry.branch_type, entry.pc[11:0]};
  endfunction

  function automatic bit [39:0] far_first_slot(btb_entry entry);
    return {entry.target[23:0], entry.confidence, entry.branch_type, entry.pc[11:0]};
  endfunction

  function automatic bit [39:0] far_second_slot(btb_entry entry);
    return {16'h0, entry.target[47:24]};
  endfunction

  function automatic int slots_needed(btb_entry entry);
    return entry.near() ? 1 : 2;
  endfunction

  // Check value of a region, split over the two half headers
  function automatic bit [13:0] check_value(bit [35:0] region);
    return region[27:14] ^ {6'b0, region[35:28]};
  endfunction

  function automatic bit [13:0] line_check(bit [511:0] line);
    return {line[256+9+:7], line[9+:7]};
  endfunction

  // Line under construction, filled with the group's rule
  class btb_line_builder;
    bit [255:0] halves[2];
    int count[2];
    int current = 0;
    int first = 0;

    function void start(int half);
      halves[0] = '0;
      halves[1] = '0;
      count[0] = 0;
      count[1] = 0;
      current = half;
      first = half;
    endfunction

    // The current half first, then the other half while it is still empty
    function bit place(btb_entry entry);
      int need;
      need = slots_needed(entry);
      if (count[current] + need > SLOTS_PER_HALF) begin
        if (count[1-current] != 0) return 1'b0;
        current = 1 - current;
      end
      if (need == 1) begin
        halves[current][16+40*count[current]+:40] = near_slot(entry);
      end else begin
        halves[current][3+count[current]] = 1'b1;
        halves[current][16+40*count[current]+:40] = far_first_slot(entry);
        halves[current][16+40*(count[current]+1)+:40] = far_second_slot(entry);
      end
      count[current] += need;
      return 1'b1;
    endfunction

    function bit [511:0] line(bit [35:0] region);
      bit [13:0] check;
      bit [255:0] result[2];
      check = check_value(region);
      result = halves;
      for (int h = 0; h < 2; h++) begin
        result[h][2:0] = 3'(count[h]);
        result[h][15:9] = check[7*h+:7];
      end
      if (count[first] != 0) result[first][FIRST_BIT] = 1'b1;
      return {result[1], result[0]};
    endfunction
  endclass

  // Entries in order from the given half; entries that find no room are left out
  function automatic bit [511:0] pack_line_from(int start_half, btb_entry entries[$], bit [35:0] region);
    btb_line_builder builder;
    builder = new;
    builder.start(start_half);
    foreach (entries[i]) void'(builder.place(entries[i]));
    return builder.line(region);
  endfunction

  function automatic bit [511:0] pack_line(btb_entry entries[$], bit [35:0] region);
    return pack_line_from(0, entries, region);
  endfunction

  // Format of one half as the packer writes it, without regard to the region; empty
  // string when well formed
  function automatic string half_format_error(bit [255:0] half);
    int count;
    bit [FAR_MARKS-1:0] far;
    count = half[2:0];
    far = half[7:3];
    if (count > SLOTS_PER_HALF) return $sformatf("count %0d above six", count);
    if (count == 0) begin
      if (far != '0 || half[FIRST_BIT]) return "empty half with far or first bits";
      if (half[255:16] != '0) return "empty half with slot bits set";
      return "";
    end
    for (int i = 0; i < FAR_MARKS; i++) begin
      if (!far[i]) continue;
      if (i + 1 >= count) return $sformatf("far mark %0d outside the %0d used slots", i, count);
      if (i > 0 && far[i-1]) return $sformatf("far marks %0d and %0d overlap", i - 1, i);
      if (half[16+40*(i+1)+24+:16] != 16'h0)
        return $sformatf("second slot of far pair %0d has bits above 23 set", i);
    end
    return "";
  endfunction

  function automatic int half_entries(bit [255:0] half);
    int count;
    int entries;
    int i;
    count = half[2:0];
    entries = 0;
    i = 0;
    while (i < count && i < SLOTS_PER_HALF) begin
      i += (i < FAR_MARKS && half[3+i]) ? 2 : 1;
      entries++;
    end
    return entries;
  endfunction

  function automatic int line_entries(bit [511:0] line);
    return half_entries(line[255:0]) + half_entries(line[511:256]);
  endfunction

  function automatic int line_slots(bit [511:0] line);
    return int'(line[2:0]) + int'(line[258:256]);
  endfunction

  // Half that was filled first, and so is unpacked first
  function automatic int first_half(bit [511:0] line);
    return line[256+FIRST_BIT] ? 1 : 0;
  endfunction

  // All fourteen check bits agree with the region, in empty halves too
  function automatic bit line_matches_region(bit [511:0] line, bit [35:0] region);
    return line_check(line) == check_value(region);
  endfunction

  // Header check of the unpacker: count and far marks of both halves, and the first bit in
  // exactly one half, which holds slots
  function automatic bit line_header_sound(bit [511:0] line);
    if (line[FIRST_BIT] == line[256+FIRST_BIT]) return 1'b0;
    if (line[256*first_half(line)+:3] == 3'd0) return 1'b0;
    for (int h = 0; h < 2; h++) begin
      int count;
      bit [FAR_MARKS-1:0] far;
      count = line[256*h+:3];
      far = line[256*h+3+:FAR_MARKS];
      if (count > SLOTS_PER_HALF) return 1'b0;
      for (int i = 0; i < FAR_MARKS; i++) begin
        if (far[i] && i + 1 >= count) return 1'b0;
        if (far[i] && i > 0 && far[i-1]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit line_accepted(bit [511:0] line, bit [35:0] region);
    return line_matches_region(line, region) && line_header_sound(line);
  endfunction

  // Entries of a well-formed line, rebuilt for the given region, in unpacking order
  function automatic void decode_line(bit [511:0] line, bit [35:0] region, ref btb_entry entries[$]);
    entries.delete();
    for (int order = 0; order < 2; order++) begin
      bit [255:0] half;
      int count;
      int i;
      half = line[256*(order ^ first_half(line))+:256];
      count = half[2:0];
      i = 0;
      while (i < count && i < SLOTS_PER_HALF) begin
        bit [39:0] slot;
        btb_entry entry;
        slot = half[16+40*i+:40];
        entry = make_entry({region, slot[11:0]}, '0, slot[13:12], slot[15:14]);
        if (i < FAR_MARKS && half[3+i]) begin
          entry.target = {half[16+40*(i+1)+:24], slot[39:16]};
          entry.far_encoded = 1'b1;
          i += 2;
        end else begin
          entry.target = entry.pc + {{24{slot[39]}}, slot[39:16]};
          i += 1;
        end
        entries.push_back(entry);
      end
    end
  endfunction

  function automatic btb_entry copy_entry(btb_entry entry);
    btb_entry copy;
    copy = make_entry(entry.pc, entry.target, entry.branch_type, entry.confidence);
    copy.far_encoded = entry.far_encoded;
    return copy;
  endfunction

  // Merged line: the group's slots from its start half, then the old line's entries that
  // the group does not hold, in the old line's order. A victim slot takes the fields of an
  // old entry of its pc and size, unless an eviction of the group holds that pc.
  function automatic bit [511:0] merge_line(btb_entry group[$], bit from_victim[$], int start_half,
                                            bit [511:0] old_line, bit [35:0] region);
    btb_line_builder builder;
    btb_entry slots[$];
    btb_entry old_entries[$];
    btb_entry appended[$];
    foreach (group[i]) slots.push_back(copy_entry(group[i]));
    if (line_accepted(old_line, region)) decode_line(old_line, region, old_entries);
    foreach (old_entries[j]) begin
      bit by_eviction;
      bit by_victim;
      by_eviction = 1'b0;
      by_victim = 1'b0;
      foreach (slots[i]) begin
        if (slots[i].pc != old_entries[j].pc) continue;
        if (i < from_victim.size() && from_victim[i]) by_victim = 1'b1;
        else by_eviction = 1'b1;
      end
      if (by_eviction) continue;
      if (by_victim) begin
        foreach (slots[i]) begin
          if (slots[i].pc != old_entries[j].pc || slots_needed(slots[i]) != slots_needed(old_entries[j])) continue;
          slots[i].target = old_entries[j].target;
          slots[i].branch_type = old_entries[j].branch_type;
          slots[i].confidence = old_entries[j].confidence;
        end
        continue;
      end
      appended.push_back(old_entries[j]);
    end
    builder = new;
    builder.start(start_half);
    foreach (slots[i]) void'(builder.place(slots[i]));
    foreach (appended[j]) begin
      if (!builder.place(appended[j]) && appended[j].near()) break;
    end
    return builder.line(region);
  endfunction

  // Smallest number of leading entries of a written line that, merged with the old line,
  // give the written line; -1 when no split does
  function automatic int merge_split(bit [511:0] written, bit [511:0] old_line, bit [35:0] region);
    btb_entry entries[$];
    bit no_victims[$];
    decode_line(written, region, entries);
    for (int k = 1; k <= entries.size(); k++) begin
      btb_entry group[$];
      for (int i = 0; i < k; i++) group.push_back(entries[i]);
      if (merge_line(group, no_victims, first_half(written), old_line, region) == written) return k;
    end
    return -1;
  endfunction

  // Known-entry scoreboard
  class btb_known;
    // epoch + 1 of the last sighting, 0 for never
    int unsigned seen[entry_key_t];
    entry_key_t by_line[bit [25:0]][$];

    function void add(btb_entry entry, int unsigned epoch);
      entry_key_t key;
      key = entry.key();
      if (!seen.exists(key)) by_line[entry.pc[25:0]].push_back(key);
      seen[key] = epoch + 1;
    endfunction

    function bit known(entry_key_t key, int unsigned epoch);
      return seen.exists(key) && seen[key] == epoch + 1;
    endfunction

    function int size();
      return seen.num();
    endfunction

    // Regions of the decoded entry's line number and check value under which it is known
    function void regions_of(btb_entry decoded, bit [13:0] check, int unsigned epoch,
                             ref bit [35:0] regions[$]);
      bit [25:0] low;
      entry_key_t keys[$];
      regions.delete();
      low = decoded.pc[25:0];
      if (!by_line.exists(low)) return;
      keys = by_line[low];
      foreach (keys[i]) begin
        btb_entry candidate;
        bit [47:0] expected_target;
        if (!known(keys[i], epoch)) continue;
        candidate = entry_from_key(keys[i]);
        if (check_value(candidate.region()) != check) continue;
        if (candidate.branch_type != decoded.branch_type) continue;
        if (candidate.confidence != decoded.confidence) continue;

        // Rebase a near slot's delta on the candidate's pc
        if (decoded.far_encoded) expected_target = decoded.target;
        else expected_target = candidate.pc + (decoded.target - decoded.pc);
        if (expected_target != candidate.target) continue;
        regions.push_back(candidate.region());
      end
    endfunction
  endclass

  // Lookup presented by a directed case
  class btb_probe;
    bit [47:0] address = '0;
    probe_check_t check = PROBE_ANY;
    bit [63:0] expected = '0;
    longint start_edge = 0;
    bit done = 1'b0;
    bit taken = 1'b0;
    longint lookup_cycle = 0;
    bit [1:0] hit = '0;
    bit [63:0] way0 = '0;
    bit [63:0] way1 = '0;

    function bit found();
      return (hit[0] && way0 == expected) || (hit[1] && way1 == expected);
    endfunction
  endclass

  // Eviction offered on one lane
  class btb_eviction;
    btb_entry entry;
    bit [11:0] reserved = '0;
    longint taken_edge = 0;
  endclass

  // Register access on the register port
  class btb_reg_op;
    bit write = 1'b0;
    bit [5:0] address = '0;
    bit [31:0] wdata = '0;
    bit [31:0] rdata = '0;
    bit started = 1'b0;
    bit done = 1'b0;
    bit abandoned = 1'b0;
    longint request_edge = 0;
    longint ack_edge = 0;
    int unsigned epoch = 0;
    longint count_low = 0;
  endclass

  function automatic btb_probe make_probe(bit [47:0] address, probe_check_t check,
                                          bit [63:0] expected);
    btb_probe probe;
    probe = new;
    probe.address = address;
    probe.check = check;
    probe.expected = expected;
    return probe;
  endfunction

  function automatic btb_eviction make_eviction(btb_entry entry, bit [11:0] reserved);
    btb_eviction eviction;
    eviction = new;
    eviction.entry = entry;
    eviction.reserved = reserved;
    return eviction;
  endfunction

  function automatic btb_reg_op make_reg_op(bit write, bit [5:0] address, bit [31:0] wdata);
    btb_reg_op op;
    op = new;
    op.write = write;
    op.address = address;
    op.wdata = wdata;
    return op;
  endfunction

  // One read seen by the LLC, a group read or a merge read
  class btb_read;
    bit [47:0] address = '0;
    bit [511:0] line = '0;
    int unsigned epoch = 0;
    bit may_group = 1'b0;
    bit may_merge = 1'b0;
    bit [35:0] miss_candidates[$];
    longint issue_edge = 0;
    longint ready_edge = 0;
    longint beat0_edge = 0;
    longint beat1_edge = 0;
    int beats_sent = 0;
  endclass

  // LLC port model: line memory, request credits, in-order two-beat responses
  class btb_llc_model;
    bit [511:0] memory[bit [47:0]];

    // Request side, counted from the end of core reset
    longint beats_taken = 0;
    longint credits_returned = 0;
    longint credit_due[$];
    bit write_open = 1'b0;
    bit [47:0] write_address = '0;
    bit [255:0] write_half0 = '0;

    // Response side
    btb_read reads[$];
    int response_credits = 0;
    longint gap_until = 0;

    // Policy, set by the test
    int latency_min = 36;
    int latency_max = 44;
    int gap_percent = 10;
    int credit_delay_min = 1;
    int credit_delay_max = 4;
    bit hold_responses = 1'b0;
    bit hold_credits = 1'b0;
    int release_credits = 0;

    function new();
      reset();
    endfunction

    // Pending requests and beats are discarded and both counts restored
    function void reset();
      beats_taken = 0;
      credits_returned = 0;
      credit_due.delete();
      write_open = 0;
      reads.delete();
      response_credits = RESPONSE_CREDITS;
      gap_until = 0;
      release_credits = 0;
    endfunction

    function longint credits_in_hand();
      return REQUEST_CREDITS + credits_returned - beats_taken;
    endfunction

    function int random_between(int low, int high);
      if (high <= low) return low;
      return low + int'($urandom_range(high - low));
    endfunction

    function void owe_credit(longint cycle);
      credit_due.push_back(cycle + longint'(random_between(credit_delay_min, credit_delay_max)));
    endfunction

    function bit [511:0] line_at(bit [47:0] address);
      return memory.exists(address) ? memory[address] : '0;
    endfunction

    function btb_read add_read(bit [47:0] address, longint cycle);
      btb_read read;
      read = new;
      read.address = address;
      read.line = line_at(address);
      read.issue_edge = cycle;
      read.ready_edge = cycle + longint'(random_between(latency_min, latency_max));
      read.beats_sent = 0;
      reads.push_back(read);
      return read;
    endfunction

    function int outstanding_reads();
      return reads.size();
    endfunction

    // Credit pulse for this edge; while credits are held, only released ones go
    function bit credit_pulse(longint cycle);
      if (credit_due.size() == 0) return 1'b0;
      if (hold_credits) begin
        if (release_credits == 0) return 1'b0;
        release_credits--;
      end else if (credit_due[0] > cycle) begin
        return 1'b0;
      end
      void'(credit_due.pop_front());
      credits_returned++;
      return 1'b1;
    endfunction

    // Response beat for this edge, with the head read returned in read_out
    function bit response_beat(longint cycle, output bit [255:0] data, output btb_read read_out);
      btb_read head;
      data = '0;
      read_out = null;
      if (hold_responses || reads.size() == 0 || response_credits == 0) return 1'b0;
      if (cycle < gap_until) return 1'b0;
      head = reads[0];
      if (head.ready_edge > cycle) return 1'b0;
      data = head.line[256*head.beats_sent+:256];
      if (head.beats_sent == 0) head.beat0_edge = cycle;
      else head.beat1_edge = cycle;
      head.beats_sent++;
      response_credits--;
      read_out = head;
      if (head.beats_sent == 2) void'(reads.pop_front());
      if (int'($urandom_range(99)) < gap_percent) gap_until = cycle + 1 + longint'($urandom_range(3));
      return 1'b1;
    endfunction
  endclass

endpackage
