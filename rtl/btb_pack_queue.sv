// Packer entry queue

module btb_pack_queue #(
  parameter int DEPTH = 8,
  parameter int PUSHES = 2
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [PUSHES-1:0]         push_valid,
  input  logic [PUSHES-1:0][99:0]   push_entry,
  input  logic                      pop,
  input  logic                      mark_all,
  output logic [$clog2(DEPTH):0]    room,
  output logic                      head_valid,
  output logic                      head_marked,
  output logic [99:0]               head_entry
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0]             head;
  logic [POINTER:0]               count;
  logic [POINTER-1:0]             tail;
  logic [PUSHES-1:0][POINTER:0]   rank;
  logic [DEPTH-1:0][POINTER-1:0]  distance;
  logic [POINTER:0]               pushed;
  logic [DEPTH-1:0]               load;
  logic [DEPTH-1:0][99:0]         load_entry;
  logic [DEPTH-1:0][99:0]         entry;
  logic [DEPTH-1:0]               marked;
  logic [DEPTH-1:0]               occupied;

  assign tail = head + count[POINTER-1:0];
  assign room = (POINTER + 1)'(DEPTH) - count;

  // Rank each push behind the valid pushes before it
  // The caller offers only pushes that fit. Each entry compares the rank
  // with its own distance from the tail, which is known from registers.
  always_comb begin
    pushed = '0;
    for (int i = 0; i < PUSHES; i++) begin
      rank[i] = pushed;
      pushed = pushed + {{POINTER{1'b0}}, push_valid[i]};
    end
  end

  // Steer each push to its entry
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      distance[j] = POINTER'(j) - tail;
      load[j] = 1'b0;
      load_entry[j] = '0;
      for (int i = 0; i < PUSHES; i++) begin
        if (push_valid[i] && rank[i] == {1'b0, distance[j]}) begin
          load[j] = 1'b1;
          load_entry[j] = load_entry[j] | push_entry[i];
        end
      end
    end
  end

  // Store the entries
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic        entry_clk;
    logic [99:0] stored;

    btb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[j]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_entry[j];
    end

    assign entry[j] = stored;
    assign occupied[j] = POINTER'(j) - head < count[POINTER-1:0] || count[POINTER];
  end

  // Mark every stored entry on request and clear the mark on its pop
  // Only occupied entries are marked, so a new entry never finds a mark.
  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if (reset) begin
        marked[j] <= 1'b0;
      end else if (pop && head == POINTER'(j)) begin
        marked[j] <= 1'b0;
      end else if (mark_all && occupied[j]) begin
        marked[j] <= 1'b1;
      end
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= head + POINTER'(1);
      end
      count <= count + pushed - {{POINTER{1'b0}}, pop};
    end
  end

  assign head_valid = count != '0;
  assign head_marked = marked[head];
  assign head_entry = entry[head];

endmodule
