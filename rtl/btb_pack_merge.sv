// Line merge unit

module btb_pack_merge (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  front_valid,
  input  logic                  front_arrived,
  input  logic [5:0]            front_staging_line,
  input  logic                  front_ready,
  input  logic [1:0]            front_used,
  input  logic [13:0]           front_check,
  output logic                  front_pop,
  input  logic                  readout_busy,
  output logic                  merge_start,
  input  logic [1:0][255:0]     half_data,
  output logic                  stage_request,
  output logic [5:0]            stage_line,
  input  logic                  stage_grant,
  input  logic [1:0][255:0]     stage_data,
  output logic [511:0]          merged_data,
  input  logic                  merged_release,
  output logic                  merged_valid,
  output logic                  event_line_rejected
);

  localparam int LANES = 4;

  // Loads of the oldest issued merge read
  logic                         group_issued;
  logic                         group_wait;
  logic                         group_capture;
  logic                         group_loaded;
  logic                         old_issued;
  logic                         old_capture;
  logic                         old_loaded;
  logic                         group_free_soon;
  logic                         old_free_soon;

  // Group line as loaded
  logic [1:0][255:0]            group_load;
  logic                         load_first;
  logic [2:0]                   load_count_first;
  logic [2:0]                   load_count_second;
  logic [11:0]                  load_start;
  logic [11:0]                  load_far;
  logic [12:0]                  load_cursor;
  logic [11:0]                  load_victim;
  logic                         load_skip;

  // Old line as loaded
  logic                         old_load_lead;
  logic [2:0]                   old_load_count_lead;
  logic [2:0]                   old_load_count_other;
  logic                         old_load_ok;
  logic [11:0]                  old_load_start;
  logic [11:0]                  old_load_far;
  logic [1:0]                   old_load_chunks;

  // Registers
  logic [511:0]                 result;
  logic [511:0]                 result_next;
  logic [511:0]                 old_line;
  logic                         old_lead;
  logic                         old_ok;
  logic [11:0]                  old_start;
  logic [11:0]                  old_far;
  logic [1:0]                   old_chunks;
  logic                         group_first;
  logic [11:0]                  group_start;
  logic [11:0]                  group_far;
  logic [11:0]                  group_victim;
  logic [12:0]                  cursor;
  logic                         stopped;
  logic                         skip;
  logic                         result_clk;
  logic                         old_clk;
  logic                         merged_clk;
  logic                         snapshot_clk;

  // Merge sequence
  logic                         back_active;
  logic                         back_hold;
  logic [1:0]                   back_cycle;
  logic [1:0]                   back_chunks;
  logic [2:0]                   back_left;
  logic                         back_final;
  logic                         merged_free;
  logic                         store;
  logic                         pop_ok;

  // Compare stage
  logic                         compare_valid;
  logic [1:0]                   compare_chunk;
  logic [11:0][39:0]            old_slot;
  logic [11:0][11:0]            group_offset;
  logic [LANES-1:0][39:0]       compare_slot;
  logic [LANES-1:0]             compare_start;
  logic [LANES-1:0]             compare_far;
  logic [LANES-1:0][11:0]       equal;
  logic [LANES-1:0]             match_any;
  logic [LANES-1:0]             match_evict;
  logic [LANES-1:0]             keep;
  logic [LANES-1:0][11:0]       victim_hit;
  logic                         marks_clk;
  logic [LANES-1:0]             marked_keep;
  logic [LANES-1:0]             marked_far;
  logic [LANES-1:0][11:0]       marked_victim;
  logic [1:0]                   marked_chunk;

  // Append stage
  logic                         append_valid;
  logic [LANES:0][39:0]         window;
  logic [11:0][LANES:0]         source;
  logic [11:0][39:0]            written;
  logic [LANES-1:0][11:0]       first_order;
  logic [LANES-1:0][11:0]       second_order;
  logic [LANES-1:0][11:0]       update;
  logic [LANES-1:0][11:0]       first_hot;
  logic [LANES-1:0][11:0]       second_hot;
  logic [12:0]                  cursor_next;
  logic [3:0]                   position_next;
  logic                         stopped_next;
  logic                         skip_next;
  logic [2:0]                   count_first;
  logic [2:0]                   count_second;
  logic [1:0][4:0]              far_marks;

  // Check a line against its region's check value
  // Each half holds its own seven check bits, an empty half included. A
  // line with entries has exactly one first bit, on a half with entries.
  function automatic logic line_ok(input logic [511:0] line, input logic [13:0] check);
    logic ok;
    logic [1:0] filled;
    ok = 1'b1;
    for (int h = 0; h < 2; h++) begin
      logic [15:0] header;
      header = line[256 * h +: 16];
      filled[h] = header[2:0] != 3'd0;
      if (header[15:9] != check[7 * h +: 7] || header[2:0] == 3'd7) begin
        ok = 1'b0;
      end
      for (int i = 0; i < 5; i++) begin
        if (header[3 + i] && header[2:0] <= 3'(i + 1)) begin
          ok = 1'b0;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (header[3 + i] && header[4 + i]) begin
          ok = 1'b0;
        end
      end
      if (header[8] && !filled[h]) begin
        ok = 1'b0;
      end
    end
    if (filled != 2'b00 && line[8] == line[264]) begin
      ok = 1'b0;
    end
    return ok;
  endfunction

  // Mark the entry starts and far starts of a half
  function automatic logic [5:0] half_starts(input logic [15:0] header);
    logic [5:0] starts;
    for (int i = 0; i < 6; i++) begin
      starts[i] = header[2:0] > 3'(i);
      if (i > 0 && header[2 + i]) begin
        starts[i] = 1'b0;
      end
    end
    return starts;
  endfunction

  function automatic logic [5:0] half_fars(input logic [15:0] header);
    return {1'b0, header[7:3]} & half_starts(header);
  endfunction

  // Map a slot position in group order to its place in the line
  function automatic logic [3:0] physical(input logic [3:0] linear, input logic first);
    logic [3:0] place;
    place = linear;
    if (first) begin
      place = linear < 4'd6 ? linear + 4'd6 : linear - 4'd6;
    end
    return place;
  endfunction

  // Load the group line once the back is about to free the register
  // The line is read through the outgoing path, both halves in one cycle,
  // and lands here two cycles after the start.
  assign back_left = back_chunks == 2'd0 ? 3'd1 : {1'b0, back_chunks} - {1'b0, back_cycle} + 3'd1;
  assign group_free_soon = ~back_hold & (~back_active | ((back_left <= 3'd3) & ~merged_valid));
  assign old_free_soon = back_hold | ~back_active | (back_left <= 3'd2);

  assign merge_start = front_valid & ~group_issued & front_ready & ~readout_busy & group_free_soon;
  assign stage_request = front_valid & front_arrived & ~old_issued & old_free_soon;
  assign stage_line = front_staging_line;
  assign group_capture = group_wait;
  assign front_pop = front_valid & (group_loaded | group_capture) & (old_loaded | old_capture);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_issued <= 1'b0;
      group_wait <= 1'b0;
      group_loaded <= 1'b0;
      old_issued <= 1'b0;
      old_capture <= 1'b0;
      old_loaded <= 1'b0;
    end else begin
      group_wait <= group_issued & ~group_wait & ~group_loaded & ~front_pop;
      old_capture <= stage_grant;
      if (front_pop) begin
        group_issued <= 1'b0;
        group_loaded <= 1'b0;
        old_issued <= 1'b0;
        old_loaded <= 1'b0;
      end else begin
        group_issued <= group_issued | merge_start;
        group_loaded <= group_loaded | group_capture;
        old_issued <= old_issued | stage_grant;
        old_loaded <= old_loaded | old_capture;
      end
    end
  end

  // Fill an unused half with its empty header
  // A stored row carries its victim marks in the check field, which takes
  // the check bits here.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (front_used[h]) begin
        group_load[h] = half_data[h];
      end else begin
        group_load[h] = '0;
      end
      group_load[h][15:9] = front_check[7 * h +: 7];
    end
  end

  assign load_victim = {half_data[1][14:9] & {6{front_used[1]}}, half_data[0][14:9] & {6{front_used[0]}}};

  // Find where the group continues
  // The next slot in group order is the count of the half filled first,
  // or past it in the other half once that half has entries.
  assign load_first = group_load[1][8];
  assign load_count_first = load_first ? group_load[1][2:0] : group_load[0][2:0];
  assign load_count_second = load_first ? group_load[0][2:0] : group_load[1][2:0];
  assign load_start = {half_starts(group_load[1][15:0]), half_starts(group_load[0][15:0])};
  assign load_far = {half_fars(group_load[1][15:0]), half_fars(group_load[0][15:0])};
  assign load_cursor = 13'd1 << (load_count_second != 3'd0 ? 4'd6 + {1'b0, load_count_second} : {1'b0, load_count_first});
  assign load_skip = (load_count_second != 3'd0) & (load_count_first == 3'd5);

  // Decode the old line in its slot order, the half marked first ahead
  // The line is kept as it came, and its slots are taken in that order as
  // they are needed.
  assign old_load_lead = stage_data[1][8];
  assign old_load_ok = line_ok({stage_data[1], stage_data[0]}, front_check);
  assign old_load_count_lead = old_load_lead ? stage_data[1][2:0] : stage_data[0][2:0];
  assign old_load_count_other = old_load_lead ? stage_data[0][2:0] : stage_data[1][2:0];

  always_comb begin
    if (old_load_lead) begin
      old_load_start = {half_starts(stage_data[0][15:0]), half_starts(stage_data[1][15:0])};
      old_load_far = {half_fars(stage_data[0][15:0]), half_fars(stage_data[1][15:0])};
    end else begin
      old_load_start = {half_starts(stage_data[1][15:0]), half_starts(stage_data[0][15:0])};
      old_load_far = {half_fars(stage_data[1][15:0]), half_fars(stage_data[0][15:0])};
    end
  end

  // Count the chunks of four slots that hold old entries
  always_comb begin
    logic [3:0] used;
    if (old_load_count_other != 3'd0) begin
      used = 4'd6 + {1'b0, old_load_count_other};
    end else begin
      used = {1'b0, old_load_count_lead};
    end
    if (!old_load_ok || used == 4'd0) begin
      old_load_chunks = 2'd0;
    end else if (used <= 4'd4) begin
      old_load_chunks = 2'd1;
    end else if (used <= 4'd8) begin
      old_load_chunks = 2'd2;
    end else begin
      old_load_chunks = 2'd3;
    end
  end

  // Hold the old line
  btb_clock_gate u_old_gate (
    .clk         (clk),
    .enable      (old_capture),
    .test_enable (scan_en),
    .gated_clk   (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_line <= {stage_data[1], stage_data[0]};
    old_lead <= old_load_lead;
    old_ok <= old_load_ok;
    old_start <= old_load_start;
    old_far <= old_load_far;
    old_chunks <= old_load_chunks;
  end

  // Run one line through compare and append
  // Cycle 0 compares the first chunk. Each later cycle appends the chunk
  // compared before it and compares the next, and the last one stores the
  // line for its write.
  assign back_final = back_active & (back_cycle == back_chunks);
  assign merged_free = ~merged_valid | merged_release;
  assign store = (back_final | back_hold) & merged_free;
  assign pop_ok = old_capture ? old_load_ok : old_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      back_active <= 1'b0;
      back_hold <= 1'b0;
      back_cycle <= '0;
      back_chunks <= '0;
      merged_valid <= 1'b0;
      event_line_rejected <= 1'b0;
    end else begin
      if (front_pop) begin
        back_active <= 1'b1;
        back_cycle <= '0;
        back_chunks <= old_capture ? old_load_chunks : old_chunks;
      end else if (back_final) begin
        back_active <= 1'b0;
      end else if (back_active) begin
        back_cycle <= back_cycle + 2'd1;
      end
      if (back_final && !merged_free) begin
        back_hold <= 1'b1;
      end else if (store) begin
        back_hold <= 1'b0;
      end
      if (store) begin
        merged_valid <= 1'b1;
      end else if (merged_release) begin
        merged_valid <= 1'b0;
      end
      event_line_rejected <= front_pop & ~pop_ok;
    end
  end

  // Split both lines into slots, the old one in its slot order
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      old_slot[j] = old_line[256 * ((j / 6) ^ int'(old_lead)) + 16 + 40 * (j % 6) +: 40];
      group_offset[j] = result[256 * (j / 6) + 16 + 40 * (j % 6) +: 12];
    end
  end

  // Compare four old slots with every group slot
  // An old entry that a group eviction holds is left out, and one that only
  // group victims hold hands its fields to those victims of its size.
  assign compare_valid = back_active & (back_cycle < back_chunks);
  assign compare_chunk = back_cycle;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      case (compare_chunk)
        2'd0: begin
          compare_slot[l] = old_slot[l];
          compare_start[l] = old_start[l];
          compare_far[l] = old_far[l];
        end
        2'd1: begin
          compare_slot[l] = old_slot[4 + l];
          compare_start[l] = old_start[4 + l];
          compare_far[l] = old_far[4 + l];
        end
        default: begin
          compare_slot[l] = old_slot[8 + l];
          compare_start[l] = old_start[8 + l];
          compare_far[l] = old_far[8 + l];
        end
      endcase
      for (int g = 0; g < 12; g++) begin
        equal[l][g] = group_start[g] & (compare_slot[l][11:0] == group_offset[g]);
      end
      match_any[l] = |equal[l];
      match_evict[l] = |(equal[l] & ~group_victim);
      keep[l] = compare_start[l] & ~match_any[l];
      for (int g = 0; g < 12; g++) begin
        victim_hit[l][g] = compare_start[l] & equal[l][g] & ~match_evict[l] & group_victim[g] & (group_far[g] == compare_far[l]);
      end
    end
  end

  btb_clock_gate u_marks_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (marks_clk)
  );

  always_ff @(posedge marks_clk) begin
    marked_keep <= keep;
    marked_far <= compare_far;
    marked_victim <= victim_hit;
    marked_chunk <= compare_chunk;
  end

  // Append the compared chunk
  // Old entries follow the group's own rule: the current half first, then
  // the other half while it is empty. A near entry without room ends the
  // merge, and a far entry without room is left out.
  assign append_valid = back_active & (back_cycle != 2'd0);

  always_comb begin
    for (int w = 0; w <= LANES; w++) begin
      case (marked_chunk)
        2'd0: window[w] = old_slot[w];
        2'd1: window[w] = old_slot[4 + w];
        default: window[w] = w == LANES ? 40'd0 : old_slot[8 + (w % LANES)];
      endcase
    end
  end

  // Walk the lanes with the free slot as a one-hot cursor in group order
  // Bit 12 is the end of the line. A far entry at slot 5 moves to slot 6 of
  // the empty half, and one at slot 11 or the end is left out.
  always_comb begin
    cursor_next = cursor;
    stopped_next = stopped;
    skip_next = skip;
    for (int l = 0; l < LANES; l++) begin
      first_order[l] = '0;
      second_order[l] = '0;
      update[l] = marked_victim[l] & {12{~stopped_next}};
      if (!stopped_next && marked_keep[l]) begin
        if (!marked_far[l]) begin
          if (cursor_next[12]) begin
            stopped_next = 1'b1;
          end else begin
            first_order[l] = cursor_next[11:0];
            cursor_next = cursor_next << 1;
          end
        end else if (cursor_next[5]) begin
          first_order[l] = 12'd1 << 6;
          second_order[l] = 12'd1 << 7;
          cursor_next = 13'd1 << 8;
          skip_next = 1'b1;
        end else if (!cursor_next[11] && !cursor_next[12]) begin
          first_order[l] = cursor_next[11:0];
          second_order[l] = cursor_next[10:0] << 1;
          cursor_next = cursor_next << 2;
        end
      end
    end
  end

  // Turn the cursor back into a slot count
  always_comb begin
    position_next = '0;
    for (int i = 0; i < 13; i++) begin
      if (cursor_next[i]) begin
        position_next = 4'(i);
      end
    end
  end

  // Steer each placement to its slots in the line
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 12; g++) begin
        first_hot[l][g] = first_order[l][physical(4'(g), group_first)] | update[l][g];
        second_hot[l][g] = second_order[l][physical(4'(g), group_first)];
        if (g % 6 != 0) begin
          second_hot[l][g] = second_hot[l][g] | (update[l][g - 1] & group_far[g - 1]);
        end
      end
    end
  end

  // Count the slots of each half after the chunk
  assign count_first = position_next <= 4'd6 ? position_next[2:0] : (skip_next ? 3'd5 : 3'd6);
  assign count_second = position_next > 4'd6 ? 3'(position_next - 4'd6) : 3'd0;

  always_comb begin
    far_marks[0] = result[7:3];
    far_marks[1] = result[263:259];
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < 5; g++) begin
        if (marked_far[l]) begin
          far_marks[0][g] = far_marks[0][g] | first_order[l][physical(4'(g), group_first)];
          far_marks[1][g] = far_marks[1][g] | first_order[l][physical(4'(6 + g), group_first)];
        end
      end
    end
  end

  // Choose one window slot for each line slot, a later old entry over an
  // earlier one
  // A lane writes its entry's first slot from its own window slot and a far
  // entry's second slot from the next one.
  always_comb begin
    for (int g = 0; g < 12; g++) begin
      logic [LANES:0] take;
      for (int w = 0; w <= LANES; w++) begin
        take[w] = 1'b0;
        if (w < LANES) begin
          take[w] = take[w] | first_hot[w][g];
        end
        if (w > 0) begin
          take[w] = take[w] | second_hot[w - 1][g];
        end
      end
      for (int w = 0; w <= LANES; w++) begin
        source[g][w] = take[w];
        for (int later = w + 1; later <= LANES; later++) begin
          source[g][w] = source[g][w] & ~take[later];
        end
      end
    end
  end

  // Write the chunk into the line
  always_comb begin
    for (int g = 0; g < 12; g++) begin
      written[g] = result[256 * (g / 6) + 16 + 40 * (g % 6) +: 40] & {40{~|source[g]}};
      for (int w = 0; w <= LANES; w++) begin
        written[g] = written[g] | (window[w] & {40{source[g][w]}});
      end
    end
  end

  always_comb begin
    result_next = result;
    if (append_valid) begin
      for (int g = 0; g < 12; g++) begin
        result_next[256 * (g / 6) + 16 + 40 * (g % 6) +: 40] = written[g];
      end
      result_next[7:3] = far_marks[0];
      result_next[263:259] = far_marks[1];
      result_next[2:0] = group_first ? count_second : count_first;
      result_next[258:256] = group_first ? count_first : count_second;
    end
  end

  // Hold the group line and the line being built
  btb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (group_capture | append_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (group_capture) begin
      result <= {group_load[1], group_load[0]};
    end else begin
      result <= result_next;
    end
  end

  btb_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (group_capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    group_first <= load_first;
    group_start <= load_start;
    group_far <= load_far;
    group_victim <= load_victim;
  end

  // Track the next free slot in group order
  always_ff @(posedge clk) begin
    if (reset) begin
      cursor <= '0;
      stopped <= 1'b0;
      skip <= 1'b0;
    end else if (group_capture) begin
      cursor <= load_cursor;
      stopped <= 1'b0;
      skip <= load_skip;
    end else if (append_valid) begin
      cursor <= cursor_next;
      stopped <= stopped_next;
      skip <= skip_next;
    end
  end

  // Keep the merged line until its write sends it
  btb_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_data <= result_next;
  end

endmodule
