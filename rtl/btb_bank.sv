// Target store bank

module btb_bank #(
  parameter int BANK = 0,
  parameter int INSTALL_WIDTH = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           init_busy,
  input  logic                           lookup_valid,
  input  logic [47:0]                    lookup_address,
  input  logic [INSTALL_WIDTH-1:0]       install_valid,
  input  logic [INSTALL_WIDTH-1:0][99:0] install_entry,
  output logic                           install_ready,
  input  logic                           tag_clear_valid,
  input  logic [7:0]                     tag_clear_address,
  output logic                           return_valid,
  output logic [1:0]                     return_hit,
  output logic [63:0]                    return_entry0,
  output logic [63:0]                    return_entry1,
  output logic                           victim_valid,
  output logic [99:0]                    victim_entry,
  input  logic                           victim_grant,
  output logic                           event_install,
  output logic                           event_install_drop,
  output logic                           event_victim,
  output logic                           event_victim_drop
);

  localparam logic [2:0] BANK_INDEX = 3'(BANK);
  localparam logic [4:0] AGE_LIMIT = 5'd31;

  logic         lookup_select;
  logic [7:0]   lookup_set;
  logic         lookup_pending;
  logic [29:0]  lookup_tag;
  logic [1:0]   lookup_offset;
  logic [1:0]   lookup_hit;

  logic         take;
  logic [99:0]  take_entry;
  logic [96:0]  take_stored;
  logic [1:0]   slot_valid;
  logic [96:0]  head_stored;
  logic [96:0]  second_stored;
  logic [4:0]   slot_age [2];
  logic         shift;
  logic         head_load;
  logic         second_load;
  logic [99:0]  head_entry;
  logic [7:0]   head_set;

  logic         access_free;
  logic         install_read;
  logic         install_write;
  logic         drop;
  logic         pop;
  logic         read_pending;
  logic         rows_valid;
  logic [2:0]   promised;

  logic [127:0] data_read;
  logic [63:0]  tag_read;
  logic [127:0] data_rows;
  logic [63:0]  tag_rows;
  logic [1:0]   read_same;
  logic         read_chosen;
  logic         read_victim;
  logic         held_chosen;
  logic         held_victim;
  logic [127:0] data_source;
  logic [63:0]  tag_source;
  logic [63:0]  way_data [2];
  logic [31:0]  way_tag [2];
  logic         chosen;
  logic         victim_found;
  logic [63:0]  new_data;
  logic [31:0]  new_tag;
  logic [127:0] data_write_row;
  logic [63:0]  tag_write_row;
  logic [99:0]  victim_next;
  logic         victim_load;

  logic         data_enable;
  logic [7:0]   data_address;
  logic         tag_enable;
  logic         tag_write;
  logic [7:0]   tag_address;
  logic [63:0]  tag_write_data;

  // Decode the lookup for this bank
  assign lookup_select = lookup_valid & (lookup_address[7:5] == BANK_INDEX);
  assign lookup_set = {lookup_address[17:12], lookup_address[9:8]};

  // Take this bank's entry from the install lanes
  always_comb begin
    take = 1'b0;
    take_entry = '0;
    for (int lane = 0; lane < INSTALL_WIDTH; lane++) begin
      if (install_valid[lane] && install_entry[lane][7:5] == BANK_INDEX) begin
        take = 1'b1;
        take_entry = take_entry | install_entry[lane];
      end
    end
  end

  // Store the entry without its bank bits, which equal BANK
  assign take_stored = {take_entry[99:8], take_entry[4:0]};

  // Shift the second entry to the head on a pop
  assign shift = pop & slot_valid[1];
  assign head_load = shift | (take & (~slot_valid[0] | pop));
  assign second_load = take & slot_valid[0] & (~pop | slot_valid[1]);

  logic head_clk;
  logic second_clk;

  btb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  btb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_stored <= shift ? second_stored : take_stored;
  end

  always_ff @(posedge second_clk) begin
    second_stored <= take_stored;
  end

  assign head_entry = {head_stored[96:5], BANK_INDEX, head_stored[4:0]};
  assign head_set = {head_entry[17:12], head_entry[9:8]};

  // Arbitrate the macro port
  assign access_free = ~lookup_select & ~init_busy;
  assign install_read = slot_valid[0] & ~read_pending & ~rows_valid & (slot_age[0] != AGE_LIMIT) & access_free;
  assign install_write = slot_valid[0] & (read_pending | rows_valid) & access_free;
  assign drop = slot_valid[0] & (slot_age[0] == AGE_LIMIT) & ~install_write;
  assign pop = install_write | drop;

  // Count the entries held after this edge
  // Ready needs room for one entry only, because the unpacker never sends to
  // one bank in two consecutive cycles: the entry that a ready flag allows
  // arrives while the flag's own cycle brought none.
  assign promised = 3'(slot_valid[0]) + 3'(slot_valid[1]) + 3'(take) - 3'(pop);

  // Track the buffer and the read-modify-write
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      read_pending <= 1'b0;
      rows_valid <= 1'b0;
      install_ready <= 1'b0;
    end else begin
      slot_valid[0] <= (slot_valid[0] & ~pop) | slot_valid[1] | take;
      slot_valid[1] <= (slot_valid[1] & ~pop) | (take & slot_valid[0] & (~pop | slot_valid[1]));
      read_pending <= install_read;
      rows_valid <= (rows_valid | read_pending) & ~pop;
      install_ready <= ~init_busy & (promised <= 3'd1);
    end
  end

  // Count the cycles each entry has waited
  always_ff @(posedge clk) begin
    if (shift) begin
      slot_age[0] <= slot_age[1] + 5'd1;
    end else if (slot_valid[0] && !pop) begin
      slot_age[0] <= slot_age[0] + 5'd1;
    end else begin
      slot_age[0] <= '0;
    end
    if (slot_valid[1] && !pop) begin
      slot_age[1] <= slot_age[1] + 5'd1;
    end else begin
      slot_age[1] <= '0;
    end
  end

  // Compare the rows read with the head entry
  for (genvar w = 0; w < 2; w++) begin : g_same
    assign read_same[w] = tag_read[32*w+31] & (tag_read[32*w +: 30] == head_entry[47:18]) & (data_read[64*w+52 +: 12] == head_entry[11:0]);
  end

  // Choose the way to write
  assign read_chosen = ~read_same[0] & (read_same[1] | (tag_read[31] & (~tag_read[63] | tag_read[30])));
  assign read_victim = tag_read[31] & tag_read[63] & ~read_same[0] & ~read_same[1];

  // Keep the rows read and the choice for a write that a lookup defers
  logic rows_clk;

  btb_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    data_rows <= data_read;
    tag_rows <= tag_read;
    held_chosen <= read_chosen;
    held_victim <= read_victim;
  end

  // Write straight from the macro output when the port is free in the cycle after the read, so that an uncontended install takes two cycles.
  assign data_source = read_pending ? data_read : data_rows;
  assign tag_source = read_pending ? tag_read : tag_rows;
  assign chosen = read_pending ? read_chosen : held_chosen;
  assign victim_found = read_pending ? read_victim : held_victim;

  // Split the rows into ways
  for (genvar w = 0; w < 2; w++) begin : g_way
    assign way_data[w] = data_source[64*w +: 64];
    assign way_tag[w] = tag_source[32*w +: 32];
  end

  // Build the written rows
  assign new_data = {head_entry[11:0], head_entry[99:48]};
  assign new_tag = {2'b11, head_entry[47:18]};

  always_comb begin
    if (chosen) begin
      data_write_row = {new_data, way_data[0]};
      tag_write_row = {new_tag, way_tag[0][31], 1'b0, way_tag[0][29:0]};
    end else begin
      data_write_row = {way_data[1], new_data};
      tag_write_row = {way_tag[1][31], 1'b0, way_tag[1][29:0], new_tag};
    end
  end

  // Rebuild the displaced entry
  always_comb begin
    if (chosen) begin
      victim_next = {way_data[1][51:0], way_tag[1][29:0], head_entry[17:12], way_data[1][63:52]};
    end else begin
      victim_next = {way_data[0][51:0], way_tag[0][29:0], head_entry[17:12], way_data[0][63:52]};
    end
  end

  // Hold the victim until granted
  logic victim_clk;

  // Load only into an empty register, even when the held victim is granted in this cycle, because the grant arrives too late for the clock gate.
  assign victim_load = install_write & victim_found & ~victim_valid;

  btb_clock_gate u_victim_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_entry <= victim_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      victim_valid <= 1'b0;
    end else begin
      victim_valid <= victim_load | (victim_valid & ~victim_grant);
    end
  end

  // Report events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_install <= 1'b0;
      event_install_drop <= 1'b0;
      event_victim <= 1'b0;
      event_victim_drop <= 1'b0;
    end else begin
      event_install <= install_write;
      event_install_drop <= drop;
      event_victim <= install_write & victim_found;
      event_victim_drop <= install_write & victim_found & victim_valid;
    end
  end

  // Drive the macros
  assign data_enable = lookup_select | install_read | install_write;
  assign data_address = lookup_select ? lookup_set : head_set;
  assign tag_enable = data_enable | tag_clear_valid;
  assign tag_write = install_write | tag_clear_valid;
  assign tag_address = lookup_select ? lookup_set : (tag_clear_valid ? tag_clear_address : head_set);
  assign tag_write_data = tag_clear_valid ? '0 : tag_write_row;

  btb_sram_256x128 u_data_ram (
    .clk          (clk),
    .chip_enable  (data_enable),
    .write_enable (install_write),
    .address      (data_address),
    .write_data   (data_write_row),
    .read_data    (data_read)
  );

  btb_sram_256x64 u_tag_ram (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read)
  );

  // Capture the lookup tag
  logic lookup_clk;

  btb_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (lookup_select),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_tag <= lookup_address[47:18];
    lookup_offset <= lookup_address[11:10];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_pending <= 1'b0;
    end else begin
      lookup_pending <= lookup_select;
    end
  end

  // Compare both ways
  for (genvar w = 0; w < 2; w++) begin : g_hit
    assign lookup_hit[w] = lookup_pending & tag_read[32*w+31] & (tag_read[32*w +: 30] == lookup_tag) & (data_read[64*w+62 +: 2] == lookup_offset);
  end

  // Register the bank return
  logic return_clk;

  btb_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (lookup_pending | return_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_hit <= '0;
      return_entry0 <= '0;
      return_entry1 <= '0;
    end else begin
      return_valid <= lookup_pending;
      return_hit <= lookup_hit;
      return_entry0 <= data_read[63:0] & {64{lookup_hit[0]}};
      return_entry1 <= data_read[127:64] & {64{lookup_hit[1]}};
    end
  end

endmodule
