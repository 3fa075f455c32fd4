// Packer outgoing lines

module btb_pack_outgoing #(
  parameter int DEPTH = 24,
  parameter int ENGINE_DEPTH = 4,
  parameter int MERGE_LIMIT = 12,
  parameter int THRESHOLD = 6
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic                                close_valid,
  input  logic [5:0]                          close_line,
  input  logic [35:0]                         close_region,
  input  logic [1:0]                          close_used,
  input  logic                                close_full,
  output logic                                closed_room,
  output logic                                closed_many,
  input  logic                                op_valid,
  input  logic [5:0]                          op_line,
  input  logic [1:0][ENGINE_DEPTH-1:0]        pending_valid,
  input  logic [1:0][ENGINE_DEPTH-1:0][5:0]   pending_line,
  output logic                                probe_valid,
  output logic [35:0]                         probe_region,
  output logic [4:0]                          probe_index,
  input  logic                                probe_take,
  input  logic                                probe_done,
  input  logic                                probe_present,
  input  logic [4:0]                          probe_done_index,
  output logic                                write_request_valid,
  output logic [35:0]                         write_request_region,
  input  logic                                write_grant,
  output logic                                merge_request_valid,
  output logic [13:0]                         merge_request_line,
  input  logic                                merge_grant,
  input  logic [5:0]                          grant_staging_line,
  input  logic                                merge_arrival,
  output logic                                front_valid,
  output logic                                front_arrived,
  output logic [5:0]                          front_staging_line,
  output logic                                front_ready,
  output logic [1:0]                          front_used,
  output logic [13:0]                         front_check,
  input  logic                                front_pop,
  output logic                                readout_busy,
  input  logic                                merge_start,
  input  logic                                merged_valid,
  output logic [1:0][255:0]                   half_data,
  input  logic [511:0]                        merged_data,
  output logic                                merged_release,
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

  localparam int WIDTH = 45;
  localparam int FIFO_POINTER = $clog2(MERGE_LIMIT);

  // Entry fields
  logic [DEPTH-1:0][35:0]       entry_region;
  logic [DEPTH-1:0][5:0]        entry_line;
  logic [DEPTH-1:0][1:0]        entry_used;
  logic [DEPTH-1:0]             entry_full;

  // Entry states
  logic [DEPTH-1:0]             answered;
  logic [DEPTH-1:0]             merge;
  logic [DEPTH-1:0]             passed;
  logic [DEPTH-1:0]             occupied;
  logic [DEPTH-1:0]             close_same;
  logic                         close_follows;

  // Entries at the pointers
  logic [35:0]                  probe_entry_region;
  logic                         probe_entry_full;
  logic [13:0]                  merge_entry_line;
  logic                         merge_entry_answered;
  logic                         merge_entry_merge;
  logic [10:0]                  front_word;
  logic [35:14]                 front_region;
  logic [4:0]                   front_entry;
  logic                         merged_sending;
  logic                         head_answered;
  logic [1:0]                   head_stored_used;
  logic [5:0]                   next_line;

  // Queue pointers
  logic [4:0]                   head;
  logic [4:0]                   tail;
  logic [4:0]                   head_next;
  logic [4:0]                   count;
  logic [4:0]                   waiting;
  logic [4:0]                   probe_pointer;
  logic [4:0]                   probe_count;
  logic [4:0]                   merge_pointer;
  logic [4:0]                   merge_count;

  // Probes
  logic                         probe_pending;
  logic                         probe_skip;
  logic                         probe_load;
  logic                         probe_step;
  logic                         probe_clk;

  // Merge reads
  logic                         merge_pending;
  logic [13:0]                  merge_line_number;
  logic [DEPTH-1:0]             same_line;
  logic                         merge_blocked;
  logic                         merge_pass;
  logic                         merge_load;
  logic                         merge_step;
  logic                         merge_request_clk;
  logic [4:0]                   merge_request_entry;

  // Issued merge reads
  logic [MERGE_LIMIT-1:0][10:0] fifo;
  logic [FIFO_POINTER-1:0]      fifo_head;
  logic [FIFO_POINTER-1:0]      fifo_tail;
  logic [FIFO_POINTER:0]        fifo_count;
  logic [FIFO_POINTER:0]        arrived_count;
  logic [5:0]                   front_line;
  logic [5:0]                   front_line_held;
  logic                         front_held;
  logic                         front_clk;
  logic                         front_pending;

  // Line writes
  logic                         head_valid;
  logic                         head_ready;
  logic                         head_merged;
  logic                         head_load;
  logic                         head_clk;
  logic [5:0]                   head_line;
  logic [35:0]                  head_region;
  logic [1:0]                   head_used;
  logic [13:0]                  head_check;
  logic                         head_pending;
  logic                         request_ready;
  logic                         request_load;
  logic                         request_clk;
  logic                         grant_1;
  logic                         grant_2;
  logic [5:0]                   line_1;
  logic [1:0]                   used_1;
  logic                         merged_1;
  logic [13:0]                  check_1;
  logic [5:0]                   line_2;
  logic                         high_2;
  logic                         merged_2;
  logic [13:0]                  check_2;
  logic                         first_clk;
  logic                         second_clk;
  logic                         send_low;
  logic                         send_high;
  logic                         merged_low;
  logic                         merged_high;
  logic                         empty_low;
  logic                         empty_high;

  // Merge loads
  logic                         merge_read;
  logic [5:0]                   merge_line;
  logic [1:0]                   merge_used;
  logic                         merge_clk;

  function automatic logic [4:0] step(input logic [4:0] index);
    return index == 5'(DEPTH - 1) ? 5'd0 : index + 5'd1;
  endfunction

  function automatic logic [13:0] check_value(input logic [35:14] region);
    return region[27:14] ^ {6'd0, region[35:28]};
  endfunction

  // Store the closed lines
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    btb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (close_valid & (tail == 5'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {close_full, close_used, close_line, close_region};
    end

    assign entry_region[j] = stored[35:0];
    assign entry_line[j] = stored[41:36];
    assign entry_used[j] = stored[43:42];
    assign entry_full[j] = stored[44];
  end

  // Find queued lines of the closing line's number
  // A line that closes behind an unwritten line of its number merges
  // whatever the filter says, because that line's region is learned only
  // when its write issues.
  for (genvar j = 0; j < DEPTH; j++) begin : g_close_same
    assign close_same[j] = occupied[j] & (entry_region[j][13:0] == close_region[13:0]);
  end

  assign close_follows = |close_same & ~close_full;

  // Track the state of each line
  // A full line needs no probe and no merge, so it is answered at once. A
  // line is passed from the merge pointer's step until its write, so the
  // passed lines are the earlier unwritten ones.
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (reset) begin
        answered[j] <= 1'b0;
        merge[j] <= 1'b0;
        passed[j] <= 1'b0;
        occupied[j] <= 1'b0;
      end else if (close_valid && tail == 5'(j)) begin
        answered[j] <= close_full;
        merge[j] <= close_follows;
        passed[j] <= 1'b0;
        occupied[j] <= 1'b1;
      end else begin
        if (probe_done && probe_done_index == 5'(j)) begin
          answered[j] <= 1'b1;
          merge[j] <= merge[j] | probe_present;
        end
        if (write_grant && head == 5'(j)) begin
          occupied[j] <= 1'b0;
        end
        if (merge_step && merge_pointer == 5'(j)) begin
          passed[j] <= 1'b1;
        end else if (write_grant && head == 5'(j)) begin
          passed[j] <= 1'b0;
        end
      end
    end
  end

  // Read the entries at the pointers
  // Each read is a select over the stored entries, so a pointer value past
  // the last entry reads zero.
  always_comb begin
    probe_entry_region = '0;
    probe_entry_full = 1'b0;
    merge_entry_line = '0;
    merge_entry_answered = 1'b0;
    merge_entry_merge = 1'b0;
    front_region = '0;
    front_line = '0;
    front_used = '0;
    head_region = '0;
    head_answered = 1'b0;
    head_merged = 1'b0;
    head_stored_used = '0;
    next_line = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (probe_pointer == 5'(j)) begin
        probe_entry_region = entry_region[j];
        probe_entry_full = entry_full[j];
      end
      if (merge_pointer == 5'(j)) begin
        merge_entry_line = entry_region[j][13:0];
        merge_entry_answered = answered[j];
        merge_entry_merge = merge[j];
      end
      if (front_entry == 5'(j)) begin
        front_region = entry_region[j][35:14];
        front_line = entry_line[j];
        front_used = entry_used[j];
      end
      if (head == 5'(j)) begin
        head_region = entry_region[j];
        head_answered = answered[j];
        head_merged = merge[j];
        head_stored_used = entry_used[j];
      end
      if (head_next == 5'(j)) begin
        next_line = entry_line[j];
      end
    end
  end

  // Advance the pointers
  // The probe and merge pointers walk the queue in close order behind the
  // head, and their counts say how many queued lines each has passed.
  assign head_next = step(head);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      probe_pointer <= '0;
      probe_count <= '0;
      merge_pointer <= '0;
      merge_count <= '0;
    end else begin
      if (write_grant) begin
        head <= head_next;
      end
      if (close_valid) begin
        tail <= step(tail);
      end
      count <= count + 5'(close_valid) - 5'(write_grant);
      if (probe_step) begin
        probe_pointer <= step(probe_pointer);
      end
      probe_count <= probe_count + 5'(probe_step) - 5'(write_grant);
      if (merge_step) begin
        merge_pointer <= step(merge_pointer);
      end
      merge_count <= merge_count + 5'(merge_step) - 5'(write_grant);
    end
  end

  // Tell the group stage how many lines wait
  // Lines with a merge read outstanding count only against the merge limit.
  assign waiting = count + 5'(close_valid);
  assign closed_room = waiting < 5'(DEPTH);
  assign closed_many = waiting - 5'(fifo_count) > 5'(THRESHOLD);

  // Probe the filter in close order
  assign probe_pending = probe_count < count;
  assign probe_skip = probe_pending & probe_entry_full;
  assign probe_load = probe_pending & ~probe_entry_full & (~probe_valid | probe_take);
  assign probe_step = probe_skip | probe_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= (probe_valid & ~probe_take) | probe_load;
    end
  end

  btb_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (probe_load),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_region <= probe_entry_region;
    probe_index <= probe_pointer;
  end

  // Issue merge reads in close order
  // A merge read waits while an earlier line of the same line number is
  // still unwritten, so that it reads what that line wrote.
  assign merge_pending = merge_count < probe_count;
  assign merge_line_number = merge_entry_line;

  for (genvar j = 0; j < DEPTH; j++) begin : g_same
    assign same_line[j] = passed[j] & (entry_region[j][13:0] == merge_line_number);
  end

  assign merge_blocked = |same_line;
  assign merge_pass = merge_pending & merge_entry_answered & ~merge_entry_merge;
  assign merge_load = merge_pending & merge_entry_answered & merge_entry_merge & ~merge_request_valid & ~merge_blocked & (fifo_count < (FIFO_POINTER + 1)'(MERGE_LIMIT));
  assign merge_step = merge_pass | merge_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_request_valid <= 1'b0;
    end else begin
      merge_request_valid <= (merge_request_valid & ~merge_grant) | merge_load;
    end
  end

  btb_clock_gate u_merge_request_gate (
    .clk         (clk),
    .enable      (merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_request_clk)
  );

  always_ff @(posedge merge_request_clk) begin
    merge_request_line <= merge_line_number;
    merge_request_entry <= merge_pointer;
  end

  // Keep the issued merge reads in order with their staging lines
  for (genvar k = 0; k < MERGE_LIMIT; k++) begin : g_fifo
    logic        fifo_clk;
    logic [10:0] stored;

    btb_clock_gate u_fifo_gate (
      .clk         (clk),
      .enable      (merge_grant & (fifo_tail == FIFO_POINTER'(k))),
      .test_enable (scan_en),
      .gated_clk   (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      stored <= {grant_staging_line, merge_request_entry};
    end

    assign fifo[k] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      arrived_count <= '0;
    end else begin
      if (front_pop) begin
        fifo_head <= fifo_head == FIFO_POINTER'(MERGE_LIMIT - 1) ? '0 : fifo_head + FIFO_POINTER'(1);
      end
      if (merge_grant) begin
        fifo_tail <= fifo_tail == FIFO_POINTER'(MERGE_LIMIT - 1) ? '0 : fifo_tail + FIFO_POINTER'(1);
      end
      fifo_count <= fifo_count + (FIFO_POINTER + 1)'(merge_grant) - (FIFO_POINTER + 1)'(front_pop);
      arrived_count <= arrived_count + (FIFO_POINTER + 1)'(merge_arrival) - (FIFO_POINTER + 1)'(front_pop);
    end
  end

  // Describe the oldest issued merge read to the merge unit
  assign front_valid = fifo_count != '0;
  assign front_arrived = arrived_count != '0;
  always_comb begin
    front_word = '0;
    for (int k = 0; k < MERGE_LIMIT; k++) begin
      if (fifo_head == FIFO_POINTER'(k)) begin
        front_word = fifo[k];
      end
    end
  end

  assign front_entry = front_word[4:0];
  assign front_staging_line = front_word[10:5];
  assign front_check = check_value(front_region);

  // Hold the head and the merge line until their slot writes are done
  always_comb begin
    head_pending = op_valid & (op_line == head_line);
    front_pending = op_valid & (op_line == front_line_held);
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < ENGINE_DEPTH; j++) begin
        head_pending = head_pending | (pending_valid[h][j] & (pending_line[h][j] == head_line));
        front_pending = front_pending | (pending_valid[h][j] & (pending_line[h][j] == front_line_held));
      end
    end
  end

  // Register the front line's readiness
  // No slot write joins a closed line, so a flag a cycle old is safe. The
  // line number is registered first and counts only from the cycle after
  // it was loaded for the current front, so the flag stays low for two
  // cycles after a new front appears.
  always_ff @(posedge clk) begin
    if (reset) begin
      front_held <= 1'b0;
      front_ready <= 1'b0;
    end else begin
      front_held <= front_valid & ~front_pop;
      front_ready <= front_held & front_valid & ~front_pending & ~front_pop;
    end
  end

  btb_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (front_valid),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    front_line_held <= front_line;
  end

  // Keep the head's line number in a register of its own
  // The compare against the pending slot writes then starts from a flop.
  assign head_valid = count != '0;
  assign head_used = head_merged ? 2'b00 : head_stored_used;
  assign head_check = check_value(head_region[35:14]);
  assign head_load = write_grant | ~head_valid;

  btb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (count > 5'd1) begin
      head_line <= next_line;
    end else begin
      head_line <= close_line;
    end
  end

  // Request the write once the line is answered, merged if it needs to be,
  // and its slot writes are done
  // Merges finish in close order and lines are written in that order, so
  // the merged line held by the merge unit is the head's, once the one
  // before it has been sent.
  assign merged_sending = (grant_1 & merged_1) | (grant_2 & merged_2) | merged_high;
  assign head_ready = (merge_count != '0) & head_answered & (~head_merged | (merged_valid & ~merged_sending));
  assign request_ready = head_valid & head_ready & ~head_pending & ~write_grant;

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
  // the grant. A merged line is sent from the merge unit's register and a
  // half without slots as its empty header.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_1 <= 1'b0;
      grant_2 <= 1'b0;
      send_low <= 1'b0;
      send_high <= 1'b0;
      merged_low <= 1'b0;
      merged_high <= 1'b0;
      empty_low <= 1'b0;
      empty_high <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      grant_1 <= write_grant;
      grant_2 <= grant_1;
      send_low <= grant_1 & used_1[0];
      send_high <= grant_2 & high_2;
      merged_low <= grant_1 & merged_1;
      merged_high <= grant_2 & merged_2;
      empty_low <= grant_1 & ~merged_1 & ~used_1[0];
      empty_high <= grant_2 & ~merged_2 & ~high_2;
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
    merged_1 <= head_merged;
    check_1 <= head_check;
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
    merged_2 <= merged_1;
    check_2 <= check_1;
  end

  // Read the group line for the merge unit
  // Both halves are read in one cycle, which must not be a cycle in which
  // a write reads either half.
  assign readout_busy = write_grant | grant_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_read <= 1'b0;
    end else begin
      merge_read <= merge_start;
    end
  end

  btb_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_start),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_line <= front_line_held;
    merge_used <= front_used;
  end

  // Share the line store between line writes and merge loads
  assign readout[0] = (grant_1 & used_1[0]) | (merge_read & merge_used[0]);
  assign readout[1] = (grant_2 & high_2) | (merge_read & merge_used[1]);
  assign readout_next[0] = (write_grant & head_used[0]) | (merge_start & front_used[0]);
  assign readout_next[1] = (grant_1 & used_1[1]) | (merge_start & front_used[1]);
  assign readout_line[0] = merge_read ? merge_line : line_1;
  assign readout_line[1] = merge_read ? merge_line : line_2;

  // Take each half from its macro or from the engine's row register
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign half_data[h] = readout_bypass[h] ? row_data[h] : sram_read_data[h];
  end

  // Send each beat with the check bits of its half
  // A stored row keeps its victim marks where the check bits go.
  always_comb begin
    beat_data = '0;
    if (send_low) begin
      beat_data = half_data[0];
      beat_data[15:9] = check_2[6:0];
    end
    if (send_high) begin
      beat_data = half_data[1];
      beat_data[15:9] = check_2[13:7];
    end
    if (merged_low) begin
      beat_data = merged_data[255:0];
    end
    if (merged_high) begin
      beat_data = merged_data[511:256];
    end
    if (empty_low) begin
      beat_data[15:9] = check_2[6:0];
    end
    if (empty_high) begin
      beat_data[15:9] = check_2[13:7];
    end
  end

  assign merged_release = merged_high;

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
