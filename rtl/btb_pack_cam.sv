// Region CAM and slot encoder

module btb_pack_cam (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         spill_enable,
  input  logic         offer_valid,
  input  logic         offer_victim,
  input  logic         offer_stale,
  input  logic [99:0]  offer_entry,
  output logic         offer_accept,
  input  logic [1:0]   queue_full,
  output logic         op_valid,
  output logic         op_half,
  output logic [5:0]   op_line,
  output logic [2:0]   op_slot,
  output logic         op_far,
  output logic         op_victim,
  output logic         op_lead,
  output logic [39:0]  op_first,
  output logic [23:0]  op_second,
  input  logic         closed_room,
  input  logic         closed_many,
  output logic         close_valid,
  output logic [5:0]   close_line,
  output logic [35:0]  close_region,
  output logic [1:0]   close_used,
  output logic         close_full,
  input  logic         release_valid,
  input  logic [5:0]   release_line,
  output logic         discard_evict,
  output logic         discard_victim,
  output logic         entry_dropped
);

  // Entry stage
  logic         p1_valid;
  logic         p1_victim;
  logic         p1_stale;
  logic [99:0]  p1_entry;
  logic         p1_move;
  logic         p1_clk;
  logic [35:0]  p1_region;
  logic [12:0]  p1_low_part;
  logic [12:0]  p1_middle;
  logic [12:0]  p1_middle_borrow;
  logic [24:0]  p1_low;
  logic         p1_high_equal;
  logic         p1_high_above;
  logic         p1_high_below;
  logic         p1_near;
  logic [39:0]  p1_first;
  logic [15:0]  p1_match;
  logic         p1_same;
  logic [15:0]  p1_hits;

  // Group stage
  logic         p2_valid;
  logic         p2_victim;
  logic         p2_stale;
  logic [35:0]  p2_region;
  logic [39:0]  p2_first;
  logic [23:0]  p2_second;
  logic         p2_far;
  logic [15:0]  p2_hits;
  logic         p2_clk;
  logic         p2_discard;
  logic         p2_go;
  logic         p2_process;
  logic         p2_free;
  logic         p3_free;

  // Open groups
  logic [15:0]        cam_valid;
  logic [15:0][35:0]  cam_region;
  logic [15:0][5:0]   cam_line;
  logic [15:0]        cam_half;
  logic [15:0]        cam_phase;
  logic [15:0][2:0]   cam_count;
  logic [15:0]        cam_single;
  logic [15:0]        cam_skip;
  logic [15:0][15:0]  older;
  logic [15:0]        oldest;

  // Group decision
  logic [15:0]  hits;
  logic         hit;
  logic [5:0]   hit_line;
  logic         hit_half;
  logic         hit_phase;
  logic [2:0]   hit_count;
  logic         hit_skip;
  logic         any_free;
  logic [15:0]  first_free;
  logic [15:0]  alloc_group;
  logic [15:0]  group;
  logic         reclaim;
  logic [5:0]   oldest_line;
  logic [35:0]  oldest_region;
  logic         oldest_half;
  logic         oldest_phase;
  logic [2:0]   oldest_count;
  logic         oldest_single;
  logic         drop_single;
  logic [5:0]   group_line;
  logic         group_half;
  logic         group_phase;
  logic [2:0]   group_count;
  logic         far_move;
  logic         far_drop;
  logic [2:0]   slot;
  logic         slot_half;
  logic [2:0]   slot_end;
  logic         half_full;
  logic         group_full;
  logic         group_closes;
  logic         next_half;
  logic         next_phase;
  logic [2:0]   next_count;
  logic         next_skip;
  logic         op_load;
  logic         op_clk;
  logic         close_load;
  logic         close_clk;

  // Line pool
  logic [63:0]  line_free;
  logic [5:0]   spare_line;
  logic         spare_valid;
  logic [63:0]  line_released;
  logic [7:0]   pool_any;
  logic [7:0]   pool_lead;
  logic [63:0]  line_first;
  logic [5:0]   line_pick;
  logic         line_renew;

  // Start half balance
  logic [4:0]   count_low;
  logic [4:0]   count_high;
  logic [4:0]   groups_low;
  logic [4:0]   groups_high;
  logic         start_half;
  logic         low_busier;
  logic         low_busier_after_low;
  logic         low_busier_after_high;
  logic         even;
  logic         even_after_low;
  logic         even_after_high;
  logic         busier_next;
  logic         even_next;

  // Tell whether a value is one more than another
  // Adding one flips the trailing ones and the zero above them, so the two
  // values differ in exactly those bits.
  function automatic logic plus_one(input logic [23:0] base, input logic [23:0] value);
    logic [23:0] flips;
    for (int i = 0; i < 24; i++) begin
      flips[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        flips[i] = flips[i] & base[j];
      end
    end
    return (base ^ value) == flips;
  endfunction

  // Take an offered entry
  assign p2_free = ~p2_valid | p2_go;
  assign p1_move = p1_valid & p2_free;
  assign offer_accept = ~p1_valid | p1_move;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_valid <= 1'b0;
      p1_victim <= 1'b0;
      p1_stale <= 1'b0;
    end else if (offer_accept) begin
      p1_valid <= offer_valid;
      p1_victim <= offer_victim;
      p1_stale <= offer_stale | ~spill_enable;
    end else begin
      p1_stale <= p1_stale | ~spill_enable;
    end
  end

  btb_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (offer_accept & offer_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_entry <= offer_entry;
  end

  // Encode the slot
  // The low difference is split at bit 12, its upper part computed for
  // both borrows. The target is near when its upper bits equal those of
  // the branch, one more or one less, as the lower borrow and sign demand.
  // Those compares need no subtraction.
  assign p1_region = p1_entry[47:12];
  assign p1_low_part = {1'b0, p1_entry[59:48]} - {1'b0, p1_entry[11:0]};
  assign p1_middle = {1'b0, p1_entry[71:60]} - {1'b0, p1_entry[23:12]};
  assign p1_middle_borrow = {1'b0, p1_entry[71:60]} - {1'b0, p1_entry[23:12]} - 13'd1;
  assign p1_low = p1_low_part[12] ? {p1_middle_borrow, p1_low_part[11:0]} : {p1_middle, p1_low_part[11:0]};
  assign p1_high_equal = p1_entry[95:72] == p1_entry[47:24];
  assign p1_high_above = plus_one(p1_entry[47:24], p1_entry[95:72]);
  assign p1_high_below = plus_one(p1_entry[95:72], p1_entry[47:24]);

  always_comb begin
    case ({p1_low[24], p1_low[23]})
      2'b00: p1_near = p1_high_equal;
      2'b01: p1_near = p1_high_below;
      2'b10: p1_near = p1_high_above;
      2'b11: p1_near = p1_high_equal;
    endcase
  end

  always_comb begin
    p1_first[15:0] = {p1_entry[99:96], p1_entry[11:0]};
    if (p1_near) begin
      p1_first[39:16] = p1_low[23:0];
    end else begin
      p1_first[39:16] = p1_entry[71:48];
    end
  end

  // Compare the region with the open groups
  // The group stage updates the CAM at the same edge. An entry of the same
  // region as the one ahead takes that entry's group instead, and a match
  // on a group that the entry ahead has just reclaimed is void.
  for (genvar i = 0; i < 16; i++) begin : g_compare
    assign p1_match[i] = cam_valid[i] & (cam_region[i] == p1_region);
  end

  assign p1_same = p2_process & (p2_region == p1_region);

  always_comb begin
    if (p1_same) begin
      p1_hits = group;
    end else if (p2_process && !hit) begin
      p1_hits = p1_match & ~group;
    end else begin
      p1_hits = p1_match;
    end
  end

  // Hold the entry for the group stage
  always_ff @(posedge clk) begin
    if (reset) begin
      p2_valid <= 1'b0;
      p2_victim <= 1'b0;
      p2_stale <= 1'b0;
    end else if (p1_move) begin
      p2_valid <= 1'b1;
      p2_victim <= p1_victim;
      p2_stale <= p1_stale | ~spill_enable;
    end else begin
      p2_valid <= p2_valid & ~p2_go;
      p2_stale <= p2_stale | ~spill_enable;
    end
  end

  btb_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (p1_move),
    .test_enable (scan_en),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_region <= p1_region;
    p2_first <= p1_first;
    p2_second <= p1_entry[95:72];
    p2_far <= ~p1_near;
    p2_hits <= p1_hits;
  end

  // Decide whether the group stage moves on
  // Stalls come from registered state only: a slot write waiting for a full
  // engine queue, no room for a closed line, or no spare line.
  assign p3_free = ~op_valid | ~queue_full[op_half];
  assign p2_discard = p2_stale | ~spill_enable;
  assign p2_go = p2_valid & (p2_discard | (p3_free & closed_room & spare_valid));
  assign p2_process = p2_go & ~p2_discard;

  // Find the entry's group
  // A match is void when its group has closed since the compare.
  assign hits = p2_hits & cam_valid;
  assign hit = |hits;

  always_comb begin
    hit_line = '0;
    hit_half = 1'b0;
    hit_phase = 1'b0;
    hit_count = '0;
    hit_skip = 1'b0;
    for (int i = 0; i < 16; i++) begin
      hit_line = hit_line | (cam_line[i] & {6{hits[i]}});
      hit_half = hit_half | (cam_half[i] & hits[i]);
      hit_phase = hit_phase | (cam_phase[i] & hits[i]);
      hit_count = hit_count | (cam_count[i] & {3{hits[i]}});
      hit_skip = hit_skip | (cam_skip[i] & hits[i]);
    end
  end

  // Pick a free group or the oldest one
  assign any_free = ~&cam_valid;

  always_comb begin
    first_free = '0;
    for (int i = 15; i >= 0; i--) begin
      if (!cam_valid[i]) begin
        first_free = 16'(1) << i;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_oldest
    always_comb begin
      oldest[i] = 1'b1;
      for (int j = 0; j < 16; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & ~older[j][i];
        end else if (j > i) begin
          oldest[i] = oldest[i] & older[i][j];
        end
      end
    end
  end

  assign alloc_group = any_free ? first_free : oldest;
  assign group = hit ? hits : alloc_group;
  assign reclaim = ~hit & ~any_free;

  always_comb begin
    oldest_line = '0;
    oldest_region = '0;
    oldest_half = 1'b0;
    oldest_phase = 1'b0;
    oldest_count = '0;
    oldest_single = 1'b0;
    for (int i = 0; i < 16; i++) begin
      oldest_line = oldest_line | (cam_line[i] & {6{oldest[i]}});
      oldest_region = oldest_region | (cam_region[i] & {36{oldest[i]}});
      oldest_half = oldest_half | (cam_half[i] & oldest[i]);
      oldest_phase = oldest_phase | (cam_phase[i] & oldest[i]);
      oldest_count = oldest_count | (cam_count[i] & {3{oldest[i]}});
      oldest_single = oldest_single | (cam_single[i] & oldest[i]);
    end
  end

  // Drop a reclaimed group of one entry when many lines wait
  assign drop_single = reclaim & oldest_single & closed_many;

  // Place the entry in its group
  assign group_line = hit ? hit_line : spare_line;
  assign group_half = hit ? hit_half : start_half;
  assign group_phase = hit & hit_phase;
  assign group_count = hit ? hit_count : 3'd0;

  // A far entry needs two slots of one half. With one slot left it moves
  // to the other half while that half is still empty, and otherwise it is
  // dropped and its group closes.
  assign far_move = p2_far & (group_count == 3'd5) & ~group_phase;
  assign far_drop = p2_far & (group_count == 3'd5) & group_phase;
  assign slot = far_move ? 3'd0 : group_count;
  assign slot_half = group_half ^ far_move;
  assign slot_end = slot + (p2_far ? 3'd2 : 3'd1);

  assign half_full = slot_end == 3'd6;
  assign group_full = half_full & (group_phase | far_move);
  assign group_closes = group_full | far_drop;

  always_comb begin
    if (half_full) begin
      next_half = ~slot_half;
      next_phase = 1'b1;
      next_count = 3'd0;
    end else begin
      next_half = slot_half;
      next_phase = group_phase | far_move;
      next_count = slot_end;
    end
  end

  // Remember a far entry that moved halves
  // It left a slot of the first half unused, so its group can no longer
  // reach twelve slots.
  assign next_skip = (hit & hit_skip) | far_move;

  // Update the open groups
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reset || !spill_enable) begin
        cam_valid[i] <= 1'b0;
      end else if (p2_process && group[i]) begin
        cam_valid[i] <= ~group_closes;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_group
    logic        name_clk;
    logic        state_clk;
    logic [35:0] region;
    logic [5:0]  line;
    logic        half;
    logic        phase;
    logic [2:0]  count;
    logic        single;
    logic        skip;

    btb_clock_gate u_name_gate (
      .clk         (clk),
      .enable      (p2_process & ~hit & alloc_group[i]),
      .test_enable (scan_en),
      .gated_clk   (name_clk)
    );

    always_ff @(posedge name_clk) begin
      region <= p2_region;
      line <= spare_line;
    end

    btb_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (p2_process & group[i]),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
      half <= next_half;
      phase <= next_phase;
      count <= next_count;
      single <= ~hit;
      skip <= next_skip;
    end

    assign cam_region[i] = region;
    assign cam_line[i] = line;
    assign cam_half[i] = half;
    assign cam_phase[i] = phase;
    assign cam_count[i] = count;
    assign cam_single[i] = single;
    assign cam_skip[i] = skip;
  end

  // Keep the allocation order
  // Bit [i][j] for i below j is set while group i is older than group j.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j < 16; j++) begin
        if (reset) begin
          older[i][j] <= 1'b1;
        end else if (p2_process && !hit && alloc_group[j]) begin
          older[i][j] <= 1'b1;
        end else if (p2_process && !hit && alloc_group[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

  // Send the slot write
  assign op_load = p2_process & ~far_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= (op_valid & ~p3_free) | op_load;
    end
  end

  btb_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (op_load),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_half <= slot_half;
    op_line <= group_line;
    op_slot <= slot;
    op_far <= p2_far;
    op_victim <= p2_victim;
    op_lead <= ~group_phase & ~far_move;
    op_first <= p2_first;
    op_second <= p2_second;
  end

  // Send the closed line
  assign close_load = p2_process & (group_closes | (reclaim & ~drop_single));

  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= close_load;
    end
  end

  btb_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_load),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    if (hit) begin
      close_line <= hit_line;
      close_region <= p2_region;
      close_used <= 2'b11;
      close_full <= group_full & ~hit_skip;
    end else begin
      close_line <= oldest_line;
      close_region <= oldest_region;
      close_used[0] <= oldest_half ? oldest_phase : (oldest_count != 3'd0);
      close_used[1] <= oldest_half ? (oldest_count != 3'd0) : oldest_phase;
      close_full <= 1'b0;
    end
  end

  // Return lines to the pool
  always_comb begin
    line_released = '0;
    if (release_valid) begin
      line_released[release_line] = 1'b1;
    end
    if (p2_process && drop_single) begin
      line_released[oldest_line] = 1'b1;
    end
    if (!spill_enable) begin
      for (int i = 0; i < 16; i++) begin
        if (cam_valid[i]) begin
          line_released[cam_line[i]] = 1'b1;
        end
      end
    end
  end

  // Pick the lowest free line in two levels of eight
  for (genvar g = 0; g < 8; g++) begin : g_pool
    assign pool_any[g] = |line_free[8 * g +: 8];
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      pool_lead[g] = pool_any[g];
      for (int k = 0; k < g; k++) begin
        pool_lead[g] = pool_lead[g] & ~pool_any[k];
      end
      for (int k = 0; k < 8; k++) begin
        line_first[8 * g + k] = pool_lead[g] & line_free[8 * g + k];
        for (int m = 0; m < k; m++) begin
          line_first[8 * g + k] = line_first[8 * g + k] & ~line_free[8 * g + m];
        end
      end
    end
  end

  always_comb begin
    line_pick = '0;
    for (int i = 0; i < 64; i++) begin
      line_pick = line_pick | (6'(i) & {6{line_first[i]}});
    end
  end

  // Keep one spare line out of the pool
  // The spare leaves the pool when it is picked, so the pick needs no
  // compare with the line that a new group takes at the same edge.
  assign line_renew = (p2_process & ~hit) | ~spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_free <= '1;
      spare_line <= '0;
      spare_valid <= 1'b0;
    end else begin
      line_free <= (line_free & ~(line_first & {64{line_renew}})) | line_released;
      if (line_renew) begin
        spare_line <= line_pick;
        spare_valid <= |line_free;
      end
    end
  end

  // Start new groups in the half with fewer open groups
  // The counts are a cycle old. Only the group opened at this edge is
  // added to them, which is close enough for balance.
  always_ff @(posedge clk) begin
    if (reset) begin
      groups_low <= '0;
      groups_high <= '0;
    end else begin
      groups_low <= count_low;
      groups_high <= count_high;
    end
  end

  always_comb begin
    count_low = '0;
    count_high = '0;
    for (int i = 0; i < 16; i++) begin
      count_low = count_low + {4'd0, cam_valid[i] & ~cam_half[i]};
      count_high = count_high + {4'd0, cam_valid[i] & cam_half[i]};
    end
  end

  assign low_busier = groups_low > groups_high;
  assign low_busier_after_low = groups_low >= groups_high;
  assign low_busier_after_high = groups_low > groups_high + 5'd1;
  assign even = groups_low == groups_high;
  assign even_after_low = groups_low + 5'd1 == groups_high;
  assign even_after_high = groups_low == groups_high + 5'd1;

  always_comb begin
    if (p2_process && !hit) begin
      busier_next = start_half ? low_busier_after_high : low_busier_after_low;
      even_next = start_half ? even_after_high : even_after_low;
    end else begin
      busier_next = low_busier;
      even_next = even;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_half <= 1'b0;
    end else if (even_next) begin
      start_half <= start_half ^ (p2_process & ~hit);
    end else begin
      start_half <= busier_next;
    end
  end

  // Report dropped and discarded entries
  assign discard_evict = p2_go & p2_discard & ~p2_victim;
  assign discard_victim = p2_go & p2_discard & p2_victim;
  assign entry_dropped = p2_process & (far_drop | drop_single);

endmodule
