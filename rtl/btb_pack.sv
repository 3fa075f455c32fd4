// Spill packer

module btb_pack (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   init_busy,
  input  logic                   init_ending,
  input  logic                   spill_enable,
  input  logic [1:0]             evict_valid,
  input  logic [111:0]           evict_entry0,
  input  logic [111:0]           evict_entry1,
  output logic                   evict_ready,
  input  logic [3:0]             victim_lane_valid,
  input  logic [3:0][99:0]       victim_lane_entry,
  output logic                   write_request_valid,
  output logic [35:0]            write_request_region,
  input  logic                   write_grant,
  output logic                   beat_valid,
  output logic [255:0]           beat_data,
  output logic                   probe_valid,
  output logic [35:0]            probe_region,
  output logic [4:0]             probe_index,
  input  logic                   probe_take,
  input  logic                   probe_done,
  input  logic                   probe_present,
  input  logic [4:0]             probe_done_index,
  output logic                   merge_request_valid,
  output logic [13:0]            merge_request_line,
  input  logic                   merge_grant,
  input  logic [5:0]             grant_staging_line,
  input  logic                   merge_arrival,
  output logic                   stage_request,
  output logic [5:0]             stage_line,
  input  logic                   stage_grant,
  input  logic [1:0][255:0]      stage_data,
  output logic                   pack_idle,
  output logic [1:0]             event_evict_taken,
  output logic [1:0]             event_evict_discarded,
  output logic [2:0]             event_victim_dropped,
  output logic                   event_entry_dropped,
  output logic                   event_merge_rejected
);

  localparam int EVICT_DEPTH = 4;
  localparam int VICTIM_DEPTH = 8;
  localparam int CLOSED_DEPTH = 24;
  localparam int ENGINE_DEPTH = 8;

  logic                    spill;

  // Eviction input
  logic [1:0]              take;
  logic                    take_discard;
  logic [1:0]              in_valid;
  logic                    in_discard;
  logic [1:0][111:0]       in_entry;
  logic [1:0]              in_keep;
  logic [1:0][99:0]        in_push;
  logic [2:0]              keep_count;
  logic [2:0]              take_count;
  logic [2:0]              evict_room;
  logic                    evict_fits;

  // Entry queues
  logic                    evict_head_valid;
  logic                    evict_head_stale;
  logic [99:0]             evict_head;
  logic [3:0]              victim_room;
  logic [3:0]              victim_push;
  logic [3:0]              victim_ahead;
  logic                    victim_head_valid;
  logic                    victim_head_stale;
  logic [99:0]             victim_head;
  logic                    prefer_victim;
  logic                    take_victim;
  logic                    offer_valid;
  logic                    offer_accept;
  logic                    evict_pop;
  logic                    victim_pop;

  // Slot writes
  logic                    op_valid;
  logic                    op_half;
  logic [5:0]              op_line;
  logic [2:0]              op_slot;
  logic                    op_far;
  logic                    op_victim;
  logic                    op_lead;
  logic [39:0]             op_first;
  logic [23:0]             op_second;
  logic [1:0]              queue_full;
  logic [1:0]              op_push;
  logic [1:0][ENGINE_DEPTH-1:0]      pending_valid;
  logic [1:0][ENGINE_DEPTH-1:0][5:0] pending_line;

  // Closed lines
  logic                    close_valid;
  logic [5:0]              close_line;
  logic [35:0]             close_region;
  logic [1:0]              close_used;
  logic                    close_full;
  logic                    closed_room;
  logic                    closed_many;
  logic                    release_valid;
  logic [5:0]              release_line;
  logic [1:0]              readout;
  logic [1:0]              readout_next;
  logic [1:0][5:0]         readout_line;
  logic [1:0]              readout_bypass;
  logic [1:0][255:0]       row_data;

  // Merge unit
  logic                    front_valid;
  logic                    front_arrived;
  logic [5:0]              front_staging_line;
  logic                    front_ready;
  logic [1:0]              front_used;
  logic [13:0]             front_check;
  logic                    front_pop;
  logic                    readout_busy;
  logic                    merge_start;
  logic                    merged_valid;
  logic [1:0][255:0]       half_data;
  logic [511:0]            merged_data;
  logic                    merged_release;

  // Line store ports
  logic [1:0]              sram_chip_enable;
  logic [1:0]              sram_write_enable;
  logic [1:0][5:0]         sram_address;
  logic [1:0][255:0]       sram_write_data;
  logic [1:0][255:0]       sram_read_data;

  // Events
  logic                    discard_evict;
  logic                    discard_victim;
  logic                    entry_dropped;
  logic [2:0]              lane_dropped;

  // Register the spill enable
  always_ff @(posedge clk) begin
    if (reset) begin
      spill <= 1'b0;
    end else begin
      spill <= spill_enable;
    end
  end

  // Capture the eviction lanes
  assign take = evict_valid & {2{evict_ready}};

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= '0;
      in_discard <= 1'b0;
    end else begin
      in_valid <= take;
      in_discard <= take_discard;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_lane
    logic         in_clk;
    logic [111:0] captured;

    btb_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (take[i]),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      captured <= i == 0 ? evict_entry0 : evict_entry1;
    end

    assign in_entry[i] = captured;
  end

  // Drop entries with reserved bits or taken while spilling is off
  // An entry taken just before spilling stops is queued and marked there,
  // and the group stage discards it.
  for (genvar i = 0; i < 2; i++) begin : g_keep
    assign in_keep[i] = in_valid[i] & ~in_discard & (in_entry[i][111:100] == '0);
    assign in_push[i] = in_entry[i][99:0];
  end

  assign keep_count = {2'b00, in_keep[0]} + {2'b00, in_keep[1]};
  assign take_count = {2'b00, take[0]} + {2'b00, take[1]};

  // Queue the evictions
  btb_pack_queue #(
    .DEPTH  (EVICT_DEPTH),
    .PUSHES (2)
  ) u_evict_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_valid  (in_keep),
    .push_entry  (in_push),
    .pop         (evict_pop),
    .mark_all    (~spill),
    .room        (evict_room),
    .head_valid  (evict_head_valid),
    .head_marked (evict_head_stale),
    .head_entry  (evict_head)
  );

  // Offer room for two more entries
  // The entries captured at this edge reach the queue a cycle later, so
  // they are counted against the room together with the next pair.
  assign evict_fits = {1'b0, evict_room} + {3'd0, evict_pop} >= {1'b0, keep_count} + {1'b0, take_count} + 4'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_ready <= 1'b0;
      take_discard <= 1'b0;
    end else begin
      evict_ready <= (~init_busy | init_ending) & (evict_fits | ~spill);
      take_discard <= ~spill;
    end
  end

  // Queue the victims that find room
  always_comb begin
    victim_ahead = '0;
    lane_dropped = '0;
    for (int i = 0; i < 4; i++) begin
      victim_push[i] = victim_lane_valid[i] & spill & (victim_ahead < victim_room);
      victim_ahead = victim_ahead + {3'd0, victim_lane_valid[i]};
      lane_dropped = lane_dropped + {2'b00, victim_lane_valid[i] & ~victim_push[i]};
    end
  end

  btb_pack_queue #(
    .DEPTH  (VICTIM_DEPTH),
    .PUSHES (4)
  ) u_victim_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_valid  (victim_push),
    .push_entry  (victim_lane_entry),
    .pop         (victim_pop),
    .mark_all    (~spill),
    .room        (victim_room),
    .head_valid  (victim_head_valid),
    .head_marked (victim_head_stale),
    .head_entry  (victim_head)
  );

  // Alternate between the two queues
  assign take_victim = victim_head_valid & (prefer_victim | ~evict_head_valid);
  assign offer_valid = evict_head_valid | victim_head_valid;
  assign evict_pop = offer_accept & evict_head_valid & ~take_victim;
  assign victim_pop = offer_accept & take_victim;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_victim <= 1'b0;
    end else if (offer_accept && offer_valid) begin
      prefer_victim <= ~take_victim;
    end
  end

  // Group the entries and encode their slots
  btb_pack_cam u_cam (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .spill_enable   (spill),
    .offer_valid    (offer_valid),
    .offer_victim   (take_victim),
    .offer_stale    (take_victim ? victim_head_stale : evict_head_stale),
    .offer_entry    (take_victim ? victim_head : evict_head),
    .offer_accept   (offer_accept),
    .queue_full     (queue_full),
    .op_valid       (op_valid),
    .op_half        (op_half),
    .op_line        (op_line),
    .op_slot        (op_slot),
    .op_far         (op_far),
    .op_victim      (op_victim),
    .op_lead        (op_lead),
    .op_first       (op_first),
    .op_second      (op_second),
    .closed_room    (closed_room),
    .closed_many    (closed_many),
    .close_valid    (close_valid),
    .close_line     (close_line),
    .close_region   (close_region),
    .close_used     (close_used),
    .close_full     (close_full),
    .release_valid  (release_valid),
    .release_line   (release_line),
    .discard_evict  (discard_evict),
    .discard_victim (discard_victim),
    .entry_dropped  (entry_dropped)
  );

  // Write the slots into the two halves
  for (genvar h = 0; h < 2; h++) begin : g_half
    assign op_push[h] = op_valid & (op_half == 1'(h)) & ~queue_full[h];

    btb_pack_engine #(
      .DEPTH (ENGINE_DEPTH)
    ) u_engine (
      .clk               (clk),
      .reset             (reset),
      .scan_en           (scan_en),
      .op_push           (op_push[h]),
      .op_line           (op_line),
      .op_slot           (op_slot),
      .op_far            (op_far),
      .op_victim         (op_victim),
      .op_lead           (op_lead),
      .op_first          (op_first),
      .op_second         (op_second),
      .queue_full        (queue_full[h]),
      .pending_valid     (pending_valid[h]),
      .pending_line      (pending_line[h]),
      .readout           (readout[h]),
      .readout_next      (readout_next[h]),
      .readout_line      (readout_line[h]),
      .readout_bypass    (readout_bypass[h]),
      .row_data          (row_data[h]),
      .sram_chip_enable  (sram_chip_enable[h]),
      .sram_write_enable (sram_write_enable[h]),
      .sram_address      (sram_address[h]),
      .sram_write_data   (sram_write_data[h]),
      .sram_read_data    (sram_read_data[h])
    );
  end

  btb_sram_64x256 u_line_half0 (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[0]),
    .write_enable (sram_write_enable[0]),
    .address      (sram_address[0]),
    .write_data   (sram_write_data[0]),
    .read_data    (sram_read_data[0])
  );

  btb_sram_64x256 u_line_half1 (
    .clk          (clk),
    .chip_enable  (sram_chip_enable[1]),
    .write_enable (sram_write_enable[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data[1]),
    .read_data    (sram_read_data[1])
  );

  // Send the closed lines
  btb_pack_outgoing #(
    .DEPTH        (CLOSED_DEPTH),
    .ENGINE_DEPTH (ENGINE_DEPTH)
  ) u_outgoing (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .close_valid          (close_valid),
    .close_line           (close_line),
    .close_region         (close_region),
    .close_used           (close_used),
    .close_full           (close_full),
    .closed_room          (closed_room),
    .closed_many          (closed_many),
    .op_valid             (op_valid),
    .op_line              (op_line),
    .pending_valid        (pending_valid),
    .pending_line         (pending_line),
    .probe_valid          (probe_valid),
    .probe_region         (probe_region),
    .probe_index          (probe_index),
    .probe_take           (probe_take),
    .probe_done           (probe_done),
    .probe_present        (probe_present),
    .probe_done_index     (probe_done_index),
    .write_request_valid  (write_request_valid),
    .write_request_region (write_request_region),
    .write_grant          (write_grant),
    .merge_request_valid  (merge_request_valid),
    .merge_request_line   (merge_request_line),
    .merge_grant          (merge_grant),
    .grant_staging_line   (grant_staging_line),
    .merge_arrival        (merge_arrival),
    .front_valid          (front_valid),
    .front_arrived        (front_arrived),
    .front_staging_line   (front_staging_line),
    .front_ready          (front_ready),
    .front_used           (front_used),
    .front_check          (front_check),
    .front_pop            (front_pop),
    .readout_busy         (readout_busy),
    .merge_start          (merge_start),
    .merged_valid         (merged_valid),
    .half_data            (half_data),
    .merged_data          (merged_data),
    .merged_release       (merged_release),
    .readout              (readout),
    .readout_next         (readout_next),
    .readout_line         (readout_line),
    .readout_bypass       (readout_bypass),
    .row_data             (row_data),
    .sram_read_data       (sram_read_data),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .release_valid        (release_valid),
    .release_line         (release_line),
    .pack_idle            (pack_idle)
  );

  // Merge closed lines with their old lines
  btb_pack_merge u_merge (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .front_valid         (front_valid),
    .front_arrived       (front_arrived),
    .front_staging_line  (front_staging_line),
    .front_ready         (front_ready),
    .front_used          (front_used),
    .front_check         (front_check),
    .front_pop           (front_pop),
    .readout_busy        (readout_busy),
    .merge_start         (merge_start),
    .half_data           (half_data),
    .stage_request       (stage_request),
    .stage_line          (stage_line),
    .stage_grant         (stage_grant),
    .stage_data          (stage_data),
    .merged_data         (merged_data),
    .merged_release      (merged_release),
    .merged_valid        (merged_valid),
    .event_line_rejected (event_merge_rejected)
  );

  // Count the events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_evict_taken <= '0;
      event_evict_discarded <= '0;
      event_victim_dropped <= '0;
      event_entry_dropped <= 1'b0;
    end else begin
      event_evict_taken <= {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
      event_evict_discarded <= {1'b0, in_valid[0] & ~in_keep[0]} + {1'b0, in_valid[1] & ~in_keep[1]} + {1'b0, discard_evict};
      event_victim_dropped <= lane_dropped + {2'b00, discard_victim};
      event_entry_dropped <= entry_dropped;
    end
  end

endmodule
