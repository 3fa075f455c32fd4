// Spilled-region filter

module btb_filter (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          init_busy,
  input  logic          fill_enable,
  input  logic          icm_valid,
  input  logic [47:12]  icm_addr,
  input  logic          filter_clear_valid,
  input  logic [7:0]    filter_clear_address,
  input  logic          learn_valid,
  input  logic [35:0]   learn_region,
  input  logic          probe_valid,
  input  logic [35:0]   probe_region,
  input  logic [4:0]    probe_index,
  output logic          probe_take,
  output logic          probe_done,
  output logic          probe_present,
  output logic [4:0]    probe_done_index,
  input  logic          staging_free,
  input  logic          read_grant,
  output logic          read_request_valid,
  output logic [35:0]   read_request_region,
  output logic [1:0]    event_miss_dropped,
  output logic          filter_idle
);

  localparam int LEARN_DEPTH = 4;

  logic         clear;
  logic         miss_in_valid;
  logic [35:0]  miss_in_region;
  logic         miss_in_clk;
  logic [35:0]  miss_queue [2];
  logic         miss_head;
  logic         miss_tail;
  logic [1:0]   miss_count;
  logic [1:0]   miss_count_pushed;
  logic         miss_full;
  logic         miss_push;
  logic         miss_lost;
  logic [35:0]  miss_head_region;
  logic [17:0]  learn_queue [LEARN_DEPTH];
  logic [1:0]   learn_head;
  logic [1:0]   learn_tail;
  logic [2:0]   learn_count;
  logic [2:0]   learn_count_pushed;
  logic         learn_push;
  logic [17:0]  learn_head_entry;
  logic         miss_waiting;
  logic         learn_waiting;
  logic         port_free;
  logic         start_miss;
  logic         start_probe;
  logic         start_learn;
  logic         op_valid;
  logic         op_probe;
  logic         op_learn;
  logic [4:0]   op_index;
  logic [35:0]  op_region;
  logic [9:0]   op_tag;
  logic         op_clk;
  logic [31:0]  row;
  logic [9:0]   way_tag [3];
  logic [2:0]   way_match;
  logic [2:0]   way_empty;
  logic [1:0]   pointer;
  logic [1:0]   next_pointer;
  logic [1:0]   victim;
  logic         present;
  logic         miss_issue;
  logic         miss_refused;
  logic         learn_write;
  logic         write_back;
  logic [31:0]  update_row;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [31:0]  ram_write_data;
  logic         request_clk;
  logic         answer_clk;
  logic         learn_busy;
  logic         miss_busy;

  assign clear = reset | init_busy;

  function automatic logic [9:0] partial_tag(input logic [35:8] region);
    logic [9:0] folded;
    folded = region[17:8] ^ region[27:18] ^ {2'b00, region[35:28]};
    // Keep zero for an empty way
    if (folded == 10'd0) begin
      folded = 10'd1;
    end
    return folded;
  endfunction

  // Register the miss pins
  always_ff @(posedge clk) begin
    if (clear) begin
      miss_in_valid <= 1'b0;
    end else begin
      miss_in_valid <= icm_valid & fill_enable;
    end
  end

  btb_clock_gate u_miss_in_gate (
    .clk         (clk),
    .enable      (icm_valid & fill_enable),
    .test_enable (scan_en),
    .gated_clk   (miss_in_clk)
  );

  always_ff @(posedge miss_in_clk) begin
    miss_in_region <= icm_addr;
  end

  // Queue misses
  // A miss that finds the queue full is dropped unread, so it is counted
  // as dropped although it may not have matched.
  assign miss_full = miss_count[1];
  assign miss_push = miss_in_valid & ~miss_full;
  assign miss_lost = miss_in_valid & miss_full;
  assign miss_head_region = miss_queue[miss_head];
  assign miss_count_pushed = miss_count + {1'b0, miss_push};

  for (genvar slot = 0; slot < 2; slot++) begin : g_miss_queue
    logic slot_clk;
    logic [35:0] slot_region;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (miss_push && miss_tail == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_region <= miss_in_region;
    end

    assign miss_queue[slot] = slot_region;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      miss_head <= 1'b0;
      miss_tail <= 1'b0;
      miss_count <= 2'd0;
    end else begin
      if (miss_push) begin
        miss_tail <= ~miss_tail;
      end
      if (start_miss) begin
        miss_head <= ~miss_head;
      end
      if (start_miss) begin
        miss_count <= miss_count_pushed - 2'd1;
      end else begin
        miss_count <= miss_count_pushed;
      end
    end
  end

  // Queue learned regions as set and tag
  assign learn_push = learn_valid & ~learn_count[2] & ~clear;
  assign learn_head_entry = learn_queue[learn_head];
  assign learn_count_pushed = learn_count + {2'd0, learn_push};

  for (genvar slot = 0; slot < LEARN_DEPTH; slot++) begin : g_learn_queue
    logic slot_clk;
    logic [17:0] slot_entry;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (learn_push && learn_tail == 2'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= {partial_tag(learn_region[35:8]), learn_region[7:0]};
    end

    assign learn_queue[slot] = slot_entry;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      learn_head <= 2'd0;
      learn_tail <= 2'd0;
      learn_count <= 3'd0;
    end else begin
      if (learn_push) begin
        learn_tail <= learn_tail + 2'd1;
      end
      if (start_learn) begin
        learn_head <= learn_head + 2'd1;
      end
      if (start_learn) begin
        learn_count <= learn_count_pushed - 3'd1;
      end else begin
        learn_count <= learn_count_pushed;
      end
    end
  end

  // Compare the row read last cycle
  assign pointer = row[31:30];

  always_comb begin
    for (int way = 0; way < 3; way++) begin
      way_tag[way] = row[10 * way +: 10];
      way_match[way] = way_tag[way] == op_tag;
      way_empty[way] = way_tag[way] == 10'd0;
    end
  end

  assign present = |way_match;
  assign miss_issue = op_valid & ~op_learn & ~op_probe & present & fill_enable & staging_free;
  assign miss_refused = op_valid & ~op_learn & ~op_probe & present & fill_enable & ~staging_free;
  assign learn_write = op_valid & op_learn & ~present;
  assign write_back = miss_issue | learn_write;

  // Pick the way for a learned region
  always_comb begin
    if (way_empty[0]) begin
      victim = 2'd0;
    end else if (way_empty[1]) begin
      victim = 2'd1;
    end else if (way_empty[2]) begin
      victim = 2'd2;
    end else if (pointer == 2'd1 || pointer == 2'd2) begin
      victim = pointer;
    end else begin
      victim = 2'd0;
    end
    if (pointer == 2'd0) begin
      next_pointer = 2'd1;
    end else if (pointer == 2'd1) begin
      next_pointer = 2'd2;
    end else begin
      next_pointer = 2'd0;
    end
  end

  // Build the row to write back
  always_comb begin
    update_row = row;
    if (op_learn) begin
      for (int way = 0; way < 3; way++) begin
        if (victim == 2'(way)) begin
          update_row[10 * way +: 10] = op_tag;
        end
      end
      update_row[31:30] = next_pointer;
    end else begin
      for (int way = 0; way < 3; way++) begin
        if (way_match[way]) begin
          update_row[10 * way +: 10] = 10'd0;
        end
      end
    end
  end

  // Share the macro port
  // The clear walk owns the port while it runs, then misses, probes and
  // learns follow in that order. A write-back due in the first cycle of a
  // walk is dropped, which is harmless because the walk empties the row
  // anyway or the row keeps a region that may still be read. An operation
  // starts only in a cycle without a write-back, so each one reads its set
  // after the one before it has written.
  assign miss_waiting = (miss_count != 2'd0) & (~read_request_valid | read_grant);
  assign learn_waiting = learn_count != 3'd0;
  assign port_free = ~clear & ~filter_clear_valid & ~write_back;
  assign start_miss = port_free & miss_waiting;
  assign start_learn = port_free & ~miss_waiting & learn_waiting;

  // Start a probe only behind a probe or an idle port, after every waiting learn
  // A miss or learn in its compare may write back, and waiting for that
  // compare would put the macro read on the path to the packer's queue.
  // Learns go first so that a probe sees every line write issued before it.
  assign start_probe = ~clear & ~filter_clear_valid & ~miss_waiting & ~learn_waiting & probe_valid & ~(op_valid & ~op_probe);
  assign probe_take = start_probe;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b1;
    ram_address = op_region[7:0];
    ram_write_data = update_row;
    if (filter_clear_valid) begin
      ram_address = filter_clear_address;
      ram_write_data = 32'd0;
    end else if (!write_back) begin
      ram_write = 1'b0;
      ram_enable = start_miss | start_probe | start_learn;
      if (miss_waiting) begin
        ram_address = miss_head_region[7:0];
      end else if (learn_waiting) begin
        ram_address = learn_head_entry[7:0];
      end else begin
        ram_address = probe_region[7:0];
      end
    end
  end

  btb_sram_256x32 u_filter_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (row)
  );

  // Hold the operation whose row is being read
  always_ff @(posedge clk) begin
    if (clear) begin
      op_valid <= 1'b0;
      op_probe <= 1'b0;
      op_learn <= 1'b0;
    end else begin
      op_valid <= start_miss | start_probe | start_learn;
      op_probe <= start_probe;
      op_learn <= start_learn;
    end
  end

  btb_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (start_miss | start_probe | start_learn),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_region[35:8] <= miss_head_region[35:8];
    op_index <= probe_index;
    if (miss_waiting) begin
      op_region[7:0] <= miss_head_region[7:0];
      op_tag <= partial_tag(miss_head_region[35:8]);
    end else if (learn_waiting) begin
      op_region[7:0] <= learn_head_entry[7:0];
      op_tag <= learn_head_entry[17:8];
    end else begin
      op_region[7:0] <= probe_region[7:0];
      op_tag <= partial_tag(probe_region[35:8]);
    end
  end

  // Answer the probe in the cycle after its compare
  always_ff @(posedge clk) begin
    if (clear) begin
      probe_done <= 1'b0;
    end else begin
      probe_done <= op_valid & op_probe;
    end
  end

  btb_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (op_valid & op_probe),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    probe_present <= present;
    probe_done_index <= op_index;
  end

  // Raise the group read
  always_ff @(posedge clk) begin
    if (clear) begin
      read_request_valid <= 1'b0;
    end else if (miss_issue) begin
      read_request_valid <= 1'b1;
    end else if (read_grant) begin
      read_request_valid <= 1'b0;
    end
  end

  btb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (miss_issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_request_region <= op_region;
  end

  // Count dropped misses
  always_ff @(posedge clk) begin
    if (clear) begin
      event_miss_dropped <= 2'd0;
    end else begin
      event_miss_dropped <= {1'b0, miss_lost} + {1'b0, miss_refused};
    end
  end

  // Report idle
  // Misses count only while fill is enabled, since no read can follow
  // otherwise and a stream of misses must not hold off a base change.
  assign learn_busy = (learn_count != 3'd0) | (op_valid & op_learn);
  assign miss_busy = fill_enable & (miss_in_valid | (miss_count != 2'd0) | op_valid);
  assign filter_idle = ~read_request_valid & ~learn_busy & ~miss_busy;

endmodule
