// Line store half engine

module btb_pack_engine #(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  op_push,
  input  logic [5:0]            op_line,
  input  logic [2:0]            op_slot,
  input  logic                  op_far,
  input  logic                  op_victim,
  input  logic                  op_lead,
  input  logic [39:0]           op_first,
  input  logic [23:0]           op_second,
  output logic                  queue_full,
  output logic [DEPTH-1:0]      pending_valid,
  output logic [DEPTH-1:0][5:0] pending_line,
  input  logic                  readout,
  input  logic                  readout_next,
  input  logic [5:0]            readout_line,
  output logic                  readout_bypass,
  output logic [255:0]          row_data,
  output logic                  sram_chip_enable,
  output logic                  sram_write_enable,
  output logic [5:0]            sram_address,
  output logic [255:0]          sram_write_data,
  input  logic [255:0]          sram_read_data
);

  localparam int OP_WIDTH = 76;
  localparam int POINTER = $clog2(DEPTH);

  logic [OP_WIDTH-1:0]              push_word;
  logic [POINTER-1:0]               head;
  logic [POINTER:0]                 count;
  logic [POINTER-1:0]               tail;
  logic [DEPTH-1:0][OP_WIDTH-1:0]   entry_word;
  logic                             head_valid;
  logic [OP_WIDTH-1:0]              head_word;
  logic                             second_valid;
  logic [5:0]                       second_line;
  logic                             second_read;
  logic [5:0]                       head_line;
  logic [2:0]                       head_slot;
  logic                             head_far;
  logic                             head_victim;
  logic                             head_lead;
  logic [39:0]                      head_first;
  logic [23:0]                      head_second;
  logic                             head_fresh;
  logic                             row_valid;
  logic                             row_dirty;
  logic [5:0]                       row_line;
  logic                             row_match;
  logic                             write_back;
  logic                             reading;
  logic                             quiet;
  logic                             read_head;
  logic                             read_second;
  logic                             start_read;
  logic                             write_row;
  logic                             complete;
  logic                             bypass;
  logic [255:0]                     base;
  logic [255:0]                     merged;
  logic [5:0]                       marks;
  logic [5:0]                       victims;
  logic                             row_clk;

  // Queue the slot writes
  assign push_word = {op_lead, op_second, op_first, op_victim, op_far, op_slot, op_line};
  assign tail = head + count[POINTER-1:0];

  for (genvar j = 0; j < DEPTH; j++) begin : g_queue
    logic                entry_clk;
    logic [OP_WIDTH-1:0] stored;

    btb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (op_push & (tail == POINTER'(j))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_word;
    end

    assign entry_word[j] = stored;
    assign pending_valid[j] = POINTER'(j) - head < count[POINTER-1:0] || count[POINTER];
    assign pending_line[j] = stored[5:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      if (complete) begin
        head <= head + POINTER'(1);
      end
      if (op_push && !complete) begin
        count <= count + (POINTER + 1)'(1);
      end else if (complete && !op_push) begin
        count <= count - (POINTER + 1)'(1);
      end
    end
  end

  assign head_valid = count != '0;
  assign head_word = entry_word[head];
  assign second_valid = count > (POINTER + 1)'(1);
  assign second_line = entry_word[head + POINTER'(1)][5:0];
  assign queue_full = count[POINTER];

  assign head_line = head_word[5:0];
  assign head_slot = head_word[8:6];
  assign head_far = head_word[9];
  assign head_victim = head_word[10];
  assign head_first = head_word[50:11];
  assign head_second = head_word[74:51];
  assign head_lead = head_word[75];
  assign head_fresh = head_slot == 3'd0;

  // Classify the head against the row register
  // A slot other than the first of its half finds its row either in the
  // row register or in the macro. The first slot starts a clean row.
  assign row_match = row_valid & (row_line == head_line);
  assign write_back = row_dirty & ~row_match;

  // Schedule the macro access
  // A read is followed by the write-back of the old row in the next cycle,
  // so a read that needs a write-back is not started while an outgoing read
  // takes the macro in that next cycle. A slot that needs no access leaves
  // the macro free for the read of the slot behind it.
  assign quiet = head_valid & ~reading & (head_fresh ? ~write_back : row_match);
  assign second_read = second_valid & (entry_word[head + POINTER'(1)][8:6] != 3'd0) & (second_line != head_line);
  assign read_head = head_valid & ~reading & ~head_fresh & ~row_match & ~readout & ~(readout_next & row_dirty);
  assign read_second = quiet & second_read & ~readout & ~readout_next;
  assign start_read = read_head | read_second;
  assign write_row = write_back & ~readout & (reading | (head_valid & head_fresh));

  always_comb begin
    complete = 1'b0;
    if (reading) begin
      complete = 1'b1;
    end else if (head_valid && head_fresh) begin
      complete = ~write_back | ~readout;
    end else if (head_valid) begin
      complete = row_match;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else begin
      reading <= start_read;
    end
  end

  // Drive the macro
  assign sram_chip_enable = readout | start_read | write_row;
  assign sram_write_enable = write_row;
  assign sram_write_data = row_data;

  always_comb begin
    if (readout) begin
      sram_address = readout_line;
    end else if (write_row) begin
      sram_address = row_line;
    end else if (read_second) begin
      sram_address = second_line;
    end else begin
      sram_address = head_line;
    end
  end

  // Merge the slot into its row
  always_comb begin
    if (reading) begin
      base = sram_read_data;
    end else if (head_fresh) begin
      base = '0;
    end else begin
      base = row_data;
    end
  end

  // Rebuild the header from the row
  // Mark the half that the group filled first, so that the unpacker issues
  // its entries ahead of the other half's and a later duplicate wins.
  always_comb begin
    marks = base[8:3];
    marks[5] = head_lead;
    if (head_far) begin
      marks[head_slot] = 1'b1;
    end
  end

  // Mark the slots that victims fill
  // The check field of a stored row holds these marks for the merge unit.
  // The check bits are put in place when the line leaves the store.
  always_comb begin
    victims = base[14:9];
    victims[head_slot] = head_victim;
  end

  always_comb begin
    merged = base;
    merged[15:0] = {1'b0, victims, marks, head_slot + (head_far ? 3'd2 : 3'd1)};
    for (int i = 0; i < 6; i++) begin
      if (head_slot == 3'(i)) begin
        merged[16 + 40 * i +: 40] = head_first;
      end else if (head_far && head_slot + 3'd1 == 3'(i)) begin
        merged[16 + 40 * i +: 40] = {16'd0, head_second};
      end
    end
  end

  btb_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= merged;
  end

  // Track the row register
  // An outgoing line whose row waits here is sent from the register, which
  // then needs no write-back.
  assign bypass = readout & row_valid & row_dirty & (row_line == readout_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_dirty <= 1'b0;
      row_line <= '0;
      readout_bypass <= 1'b0;
    end else begin
      if (complete) begin
        row_valid <= 1'b1;
        row_dirty <= 1'b1;
        row_line <= head_line;
      end else if (bypass) begin
        row_dirty <= 1'b0;
      end
      readout_bypass <= bypass;
    end
  end

endmodule
