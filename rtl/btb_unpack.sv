// Staging store and unpacker

module btb_unpack #(
  parameter int INSTALL_WIDTH = 4
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             init_busy,
  input  logic                             read_grant,
  input  logic                             merge_grant,
  input  logic [35:0]                      read_region,
  output logic [5:0]                       grant_staging_line,
  output logic                             merge_arrival,
  input  logic                             stage_request,
  input  logic [5:0]                       stage_line,
  output logic                             stage_grant,
  output logic [1:0][255:0]                stage_data,
  input  logic                             response_valid,
  input  logic [255:0]                     response_data,
  input  logic [7:0]                       install_ready,
  output logic                             staging_free,
  output logic [INSTALL_WIDTH-1:0]         install_valid,
  output logic [INSTALL_WIDTH-1:0][99:0]   install_entry,
  output logic                             unpack_idle,
  output logic                             event_line_rejected
);

  localparam int LINES = 64;

  logic               clear;
  logic [6:0]         reserve_pointer;
  logic [6:0]         fill_pointer;
  logic [6:0]         release_pointer;
  logic [6:0]         reserve_next;
  logic [6:0]         release_next;
  logic [6:0]         reserved_next;
  logic [35:0]        region_table [LINES];
  logic [35:0]        region_read;
  logic [13:0]        region_check;
  logic [LINES-1:0]   merge_line;
  logic               grant;
  logic [6:0]         consumed_count;
  logic               merge_free;
  logic               release_merge;
  logic               filled;
  logic               beat_second;
  logic [255:0]       beat_first_data;
  logic               beat_first_clk;
  logic               staging_write;
  logic               staging_read;
  logic [5:0]         staging_address;
  logic [255:0]       half0_data;
  logic [255:0]       half1_data;
  logic               decode_valid;
  logic               half0_ok;
  logic               half1_ok;
  logic               half0_filled;
  logic               half1_filled;
  logic               first_ok;
  logic               line_ok;
  logic               half1_leads;
  logic [11:0]        line_start;
  logic [11:0][65:0]  line_fields;
  logic [5:0]         half0_start;
  logic [5:0]         half1_start;
  logic [5:0][65:0]   half0_fields;
  logic [5:0][65:0]   half1_fields;
  logic               line_load;
  logic               line_busy;
  logic               line_last;

  assign clear = reset | init_busy;

  // Reserve a line and record its region at each read grant
  for (genvar line = 0; line < LINES; line++) begin : g_region
    logic region_clk;
    logic [35:0] line_region;

    btb_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_grant && reserve_pointer[5:0] == 6'(line)),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk) begin
      line_region <= read_region;
    end

    assign region_table[line] = line_region;
  end

  // Mark the lines of merge reads
  // The unpacker passes over them, and frees each in its turn once the
  // merge unit has read it. Merge lines are read in order among themselves,
  // so a count of the read ones is enough.
  assign grant = read_grant | merge_grant;
  assign grant_staging_line = reserve_pointer[5:0];

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (clear) begin
        merge_line[line] <= 1'b0;
      end else if (grant && reserve_pointer[5:0] == 6'(line)) begin
        merge_line[line] <= merge_grant;
      end
    end
  end

  assign filled = fill_pointer != release_pointer;
  assign release_merge = merge_line[release_pointer[5:0]];
  assign merge_free = filled & release_merge & ~decode_valid & (consumed_count != 7'd0);
  assign merge_arrival = staging_write & merge_line[fill_pointer[5:0]];

  always_ff @(posedge clk) begin
    if (clear) begin
      consumed_count <= 7'd0;
    end else begin
      consumed_count <= consumed_count + {6'd0, stage_grant} - {6'd0, merge_free};
    end
  end

  // Track reserved, filled and released lines
  assign reserve_next = reserve_pointer + {6'd0, grant};
  assign release_next = release_pointer + {6'd0, line_load | merge_free};
  assign reserved_next = reserve_next - release_next;

  always_ff @(posedge clk) begin
    if (clear) begin
      reserve_pointer <= 7'd0;
      fill_pointer <= 7'd0;
      release_pointer <= 7'd0;
      beat_second <= 1'b0;
      decode_valid <= 1'b0;
      staging_free <= 1'b1;
    end else begin
      reserve_pointer <= reserve_next;
      release_pointer <= release_next;
      if (staging_write) begin
        fill_pointer <= fill_pointer + 7'd1;
      end
      if (response_valid) begin
        beat_second <= ~beat_second;
      end
      decode_valid <= staging_read;
      staging_free <= reserved_next < 7'd64;
    end
  end

  // Hold beat 0 until beat 1 arrives
  btb_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (response_valid & ~beat_second),
    .test_enable (scan_en),
    .gated_clk   (beat_first_clk)
  );

  always_ff @(posedge beat_first_clk) begin
    beat_first_data <= response_data;
  end

  // Write both halves with beat 1, else read a merge line, else read the
  // oldest filled group line
  // The read is issued while the last entries of the current line are on
  // their way out. If one of them is refused the decode is dropped and the
  // line is read again.
  assign staging_write = response_valid & beat_second;
  assign stage_grant = ~clear & stage_request & ~staging_write;
  assign staging_read = ~clear & ~staging_write & ~stage_request & ~decode_valid & line_last & filled & ~release_merge;

  always_comb begin
    if (staging_write) begin
      staging_address = fill_pointer[5:0];
    end else if (stage_request) begin
      staging_address = stage_line;
    end else begin
      staging_address = release_pointer[5:0];
    end
  end

  btb_sram_64x256 u_stage_half0 (
    .clk          (clk),
    .chip_enable  (staging_write | staging_read | stage_grant),
    .write_enable (staging_write),
    .address      (staging_address),
    .write_data   (beat_first_data),
    .read_data    (half0_data)
  );

  btb_sram_64x256 u_stage_half1 (
    .clk          (clk),
    .chip_enable  (staging_write | staging_read | stage_grant),
    .write_enable (staging_write),
    .address      (staging_address),
    .write_data   (response_data),
    .read_data    (half1_data)
  );

  assign stage_data[0] = half0_data;
  assign stage_data[1] = half1_data;

  // Look up the region of the line at the release pointer
  always_ff @(posedge clk) begin
    region_read <= region_table[release_pointer[5:0]];
  end

  assign region_check = region_read[27:14] ^ {6'd0, region_read[35:28]};

  // Decode both halves
  btb_unpack_half u_half0 (
    .half_data    (half0_data),
    .region_low   (region_read[11:0]),
    .region_check (region_check[6:0]),
    .half_ok      (half0_ok),
    .slot_start   (half0_start),
    .slot_fields  (half0_fields)
  );

  btb_unpack_half u_half1 (
    .half_data    (half1_data),
    .region_low   (region_read[11:0]),
    .region_check (region_check[13:7]),
    .half_ok      (half1_ok),
    .slot_start   (half1_start),
    .slot_fields  (half1_fields)
  );

  // Accept one first bit, on a half with entries
  assign half0_filled = half0_data[2:0] != 3'd0;
  assign half1_filled = half1_data[2:0] != 3'd0;
  assign first_ok = (~half0_data[8] | half0_filled) & (~half1_data[8] | half1_filled) & (~(half0_filled | half1_filled) | (half0_data[8] ^ half1_data[8]));
  assign line_ok = half0_ok & half1_ok & first_ok;

  // Put the half that was filled first ahead in slot order
  assign half1_leads = half1_data[8];
  assign line_start = half1_leads ? {half0_start, half1_start} : {half1_start, half0_start};
  assign line_fields = half1_leads ? {half0_fields, half1_fields} : {half1_fields, half0_fields};
  assign line_load = decode_valid & ~line_busy;

  always_ff @(posedge clk) begin
    if (clear) begin
      event_line_rejected <= 1'b0;
    end else begin
      event_line_rejected <= line_load & ~line_ok;
    end
  end

  // Issue the entries
  btb_unpack_issue #(
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_issue (
    .clk              (clk),
    .clear            (clear),
    .scan_en          (scan_en),
    .line_load        (line_load),
    .line_entry_valid (line_start & {12{line_ok}}),
    .line_fields      (line_fields),
    .line_region_in   (region_read),
    .install_ready    (install_ready),
    .line_busy        (line_busy),
    .line_last        (line_last),
    .install_valid    (install_valid),
    .install_entry    (install_entry)
  );

  assign unpack_idle = (reserve_pointer == release_pointer) & ~line_busy & ~|install_valid;

endmodule
