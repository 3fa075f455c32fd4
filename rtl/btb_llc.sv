// LLC request and response port

module btb_llc (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          init_busy,
  input  logic [47:14]  base,
  input  logic          write_request_valid,
  input  logic [35:0]   write_request_region,
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic          read_request_valid,
  input  logic [13:0]   read_request_line,
  input  logic          merge_request_valid,
  input  logic [13:0]   merge_request_line,
  input  logic          staging_free,
  output logic          write_grant,
  output logic          read_grant,
  output logic          merge_grant,
  output logic          learn_valid,
  output logic [35:0]   learn_region,
  output logic          llc_req_valid,
  output logic          llc_req_write,
  output logic [47:0]   llc_req_addr,
  output logic [255:0]  llc_req_data,
  input  logic          llc_req_credit,
  input  logic          llc_rsp_valid,
  input  logic [255:0]  llc_rsp_data,
  output logic          llc_rsp_credit,
  output logic          response_valid,
  output logic [255:0]  response_data,
  output logic          llc_idle,
  output logic          event_line_written,
  output logic          event_group_read,
  output logic          event_line_merged
);

  logic         clear;
  logic         credit_return;
  logic [3:0]   credit_count;
  logic [3:0]   credit_spent;
  logic         write_ready;
  logic         read_ready;
  logic         take_write;
  logic         take_read;
  logic         take_group;
  logic         take_merge;
  logic         read_granted;
  logic         read_turn;
  logic [13:0]  grant_line;
  logic         stage1_valid;
  logic         stage1_write;
  logic [13:0]  stage1_line;
  logic         stage2_valid;
  logic         stage2_write;
  logic [13:0]  stage2_line;
  logic         second_beat;
  logic         second_beat_due;
  logic         beat_load;
  logic         learn_clk;
  logic         address_clk;
  logic         data_clk;
  logic         response_clk;

  assign clear = reset | init_busy;

  // Capture returned request credits
  always_ff @(posedge clk) begin
    if (clear) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= llc_req_credit;
    end
  end

  // Arbitrate between line writes and reads, group reads ahead of merge reads
  // The grants are registered, so a requester still shows the granted
  // request while the pulse is high. No grant of the same kind is given in
  // that cycle. A read without a free staging line is not ready, so it
  // never holds the turn.
  assign read_granted = read_grant | merge_grant;
  assign write_ready = write_request_valid & ~write_grant & (credit_count >= 4'd2);
  assign read_ready = (read_request_valid | merge_request_valid) & staging_free & ~read_granted & ~write_grant & (credit_count != 4'd0);
  assign take_write = write_ready & ~(read_ready & read_turn);
  assign take_read = read_ready & ~(write_request_valid & ~read_turn);
  assign take_group = take_read & read_request_valid;
  assign take_merge = take_read & ~read_request_valid;

  always_comb begin
    credit_spent = 4'd0;
    if (take_write) begin
      credit_spent = 4'd2;
    end else if (take_read) begin
      credit_spent = 4'd1;
    end
  end

  // Count credits and alternate when both kinds wait
  always_ff @(posedge clk) begin
    if (clear) begin
      credit_count <= 4'd8;
      read_turn <= 1'b0;
      write_grant <= 1'b0;
      read_grant <= 1'b0;
      merge_grant <= 1'b0;
    end else begin
      credit_count <= credit_count + {3'd0, credit_return} - credit_spent;
      if (take_write) begin
        read_turn <= 1'b1;
      end else if (take_read) begin
        read_turn <= 1'b0;
      end
      write_grant <= take_write;
      read_grant <= take_group;
      merge_grant <= take_merge;
    end
  end

  // Delay each grant to the beat slot
  // Every request leaves three cycles after its grant, which is when the
  // packer delivers the first beat of a line. A write uses that slot and the
  // next, so the only conflict is a grant right after a write grant.
  always_ff @(posedge clk) begin
    if (take_write) begin
      grant_line <= write_request_region[13:0];
    end else if (take_group) begin
      grant_line <= read_request_line;
    end else begin
      grant_line <= merge_request_line;
    end
    stage1_line <= grant_line;
    stage2_line <= stage1_line;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stage1_valid <= 1'b0;
      stage1_write <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_write <= 1'b0;
    end else begin
      stage1_valid <= write_grant | read_granted;
      stage1_write <= write_grant;
      stage2_valid <= stage1_valid;
      stage2_write <= stage1_write;
    end
  end

  // Send the request beats
  assign second_beat_due = llc_req_valid & llc_req_write & ~second_beat;
  assign beat_load = stage2_valid | second_beat_due;

  always_ff @(posedge clk) begin
    if (clear) begin
      llc_req_valid <= 1'b0;
      llc_req_write <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      llc_req_valid <= beat_load;
      llc_req_write <= (stage2_valid & stage2_write) | second_beat_due;
      second_beat <= second_beat_due;
    end
  end

  btb_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    llc_req_addr <= {base, stage2_line};
  end

  btb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    llc_req_data <= beat_data & {256{beat_valid}};
  end

  // Tell the filter which region was written
  btb_clock_gate u_learn_gate (
    .clk         (clk),
    .enable      (take_write),
    .test_enable (scan_en),
    .gated_clk   (learn_clk)
  );

  always_ff @(posedge learn_clk) begin
    learn_region <= write_request_region;
  end

  assign learn_valid = write_grant;

  // Capture response beats
  always_ff @(posedge clk) begin
    if (clear) begin
      response_valid <= 1'b0;
      llc_rsp_credit <= 1'b0;
    end else begin
      response_valid <= llc_rsp_valid;
      llc_rsp_credit <= llc_rsp_valid;
    end
  end

  btb_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (llc_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= llc_rsp_data;
  end

  // Report activity
  assign llc_idle = ~(write_grant | read_granted | stage1_valid | stage2_valid | second_beat_due);
  assign event_line_written = write_grant;
  assign event_group_read = read_grant;
  assign event_line_merged = merge_grant;

endmodule
