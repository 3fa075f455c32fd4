// Register port and event counters

module btb_regs (
  input  logic              cfg_clk,
  input  logic              cfg_reset,
  input  logic              cfg_req,
  input  logic              cfg_write,
  input  logic [5:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              init_busy,
  input  logic              pack_idle,
  input  logic              llc_idle,
  input  logic              unpack_idle,
  input  logic              filter_idle,
  input  logic              filter_clear_busy,
  input  logic [13:0][3:0]  event_count,
  output logic              spill_enable,
  output logic              fill_enable,
  output logic [47:14]      base,
  output logic              filter_clear_request
);

  localparam int COUNTERS = 14;

  localparam logic [5:0] ADDRESS_CTRL = 6'h00;
  localparam logic [5:0] ADDRESS_STATUS = 6'h01;
  localparam logic [5:0] ADDRESS_BASE_LO = 6'h02;
  localparam logic [5:0] ADDRESS_BASE_HI = 6'h03;
  localparam logic [5:0] ADDRESS_COUNTER = 6'h10;

  // Request side on cfg_clk
  logic        request;
  logic        request_rise;
  logic        core_ack_synced;
  logic        request_write;
  logic [5:0]  request_address;
  logic [31:0] request_data;
  logic        request_clk;
  logic        ack_rise;
  logic        rdata_enable;
  logic        rdata_clk;
  logic [31:0] read_hold;
  logic        core_ack;

  // Hold a new request until the previous acknowledge has dropped, so that
  // an access abandoned by a register-port reset is never taken for the
  // next one.
  assign request_rise = cfg_req & ~request & ~core_ack_synced;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req & (request | ~core_ack_synced);
    end
  end

  // Capture address and data
  btb_clock_gate u_request_gate (
    .clk         (cfg_clk),
    .enable      (request_rise),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // Return the acknowledge
  btb_sync u_ack_sync (
    .clk      (cfg_clk),
    .data_in  (core_ack),
    .data_out (core_ack_synced)
  );

  assign ack_rise = request & core_ack_synced & ~cfg_ack;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request & core_ack_synced;
    end
  end

  // Capture read data
  assign rdata_enable = cfg_reset | ack_rise;

  btb_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (rdata_enable),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_reset) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= read_hold;
    end
  end

  // Register side on core_clk
  logic                request_synced;
  logic                start;
  logic                write_start;
  logic                read_start;
  logic                block_idle;
  logic                status_idle;
  logic [1:0]          ctrl;
  logic                ctrl_write;
  logic                ctrl_enable;
  logic                ctrl_clk;
  logic                base_write;
  logic                base_low_write;
  logic                base_high_write;
  logic                base_low_enable;
  logic                base_high_enable;
  logic                base_low_clk;
  logic                base_high_clk;
  logic [31:0]         base_low;
  logic [1:0]          base_high;
  logic [31:0]         read_value;
  logic                read_hold_clk;
  logic [COUNTERS-1:0] counter_clear;
  logic [13:0][3:0]    event_hold;
  logic [31:0]         counter [COUNTERS];

  btb_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Start each access once
  assign start = request_synced & ~core_ack & ~init_busy;
  assign write_start = start & request_write;
  assign read_start = start & ~request_write;

  // The acknowledge and read holding registers have no reset. They follow
  // the synchronized request alone, so that an access acknowledged just
  // before a core reset still returns the data that it captured.
  always_ff @(posedge clk) begin
    if (!request_synced) begin
      core_ack <= 1'b0;
    end else if (start) begin
      core_ack <= 1'b1;
    end
  end

  btb_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (read_start),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= read_value;
  end

  // Register the idle inputs
  // Idle is one cycle late here. That is safe because a base write needs
  // CTRL at zero, and with spilling and filling off no unit leaves idle.
  assign block_idle = pack_idle & llc_idle & unpack_idle & filter_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= block_idle;
    end
  end

  // Write CTRL
  assign ctrl_write = write_start & (request_address == ADDRESS_CTRL);
  assign ctrl_enable = reset | ctrl_write;

  btb_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (reset) begin
      ctrl <= 2'd0;
    end else begin
      ctrl <= request_data[1:0];
    end
  end

  assign spill_enable = ctrl[0];
  assign fill_enable = ctrl[1];

  // Write BASE
  // A filter clear in progress does not block a base write. The write
  // restarts the clear instead, so both halves of the base can be written
  // after one idle poll.
  assign base_write = write_start & (ctrl == 2'd0) & status_idle;
  assign base_low_write = base_write & (request_address == ADDRESS_BASE_LO);
  assign base_high_write = base_write & (request_address == ADDRESS_BASE_HI);
  assign base_low_enable = reset | base_low_write;
  assign base_high_enable = reset | base_high_write;

  btb_clock_gate u_base_low_gate (
    .clk         (clk),
    .enable      (base_low_enable),
    .test_enable (scan_en),
    .gated_clk   (base_low_clk)
  );

  btb_clock_gate u_base_high_gate (
    .clk         (clk),
    .enable      (base_high_enable),
    .test_enable (scan_en),
    .gated_clk   (base_high_clk)
  );

  always_ff @(posedge base_low_clk) begin
    if (reset) begin
      base_low <= 32'd0;
    end else begin
      base_low <= request_data;
    end
  end

  always_ff @(posedge base_high_clk) begin
    if (reset) begin
      base_high <= 2'd0;
    end else begin
      base_high <= request_data[1:0];
    end
  end

  assign base = {base_high, base_low};

  // Clear the filter after a base write
  always_ff @(posedge clk) begin
    if (reset) begin
      filter_clear_request <= 1'b0;
    end else begin
      filter_clear_request <= base_low_write | base_high_write;
    end
  end

  // Register the event counts
  // The counts come from every unit across the block, so they take one
  // cycle here before the adders.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_hold <= '0;
    end else begin
      event_hold <= event_count;
    end
  end

  // Count events
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_enable;
    logic        counter_clk;
    logic [31:0] count;

    assign counter_clear[index] = write_start & (request_address == ADDRESS_COUNTER + 6'(index));
    assign counter_enable = reset | counter_clear[index] | (event_hold[index] != 4'd0);

    btb_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (counter_enable),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // Let a write win over the events of its cycle
    always_ff @(posedge counter_clk) begin
      if (reset | counter_clear[index]) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(event_hold[index]);
      end
    end

    assign counter[index] = count;
  end

  // Select read data
  always_comb begin
    read_value = 32'd0;
    case (request_address)
      ADDRESS_CTRL: read_value = {30'd0, ctrl};
      ADDRESS_STATUS: read_value = {30'd0, status_idle & ~filter_clear_busy, ~init_busy};
      ADDRESS_BASE_LO: read_value = base_low;
      ADDRESS_BASE_HI: read_value = {30'd0, base_high};
      default: read_value = 32'd0;
    endcase
    for (int index = 0; index < COUNTERS; index++) begin
      if (request_address == ADDRESS_COUNTER + 6'(index)) begin
        read_value = counter[index];
      end
    end
  end

endmodule
