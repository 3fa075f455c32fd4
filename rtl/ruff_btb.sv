// Ruff-BTB top level

module ruff_btb #(
  parameter int INSTALL_WIDTH = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  input  logic         fetch_valid,
  input  logic [47:0]  fetch_addr,
  output logic         pred_valid,
  output logic [1:0]   pred_hit,
  output logic [63:0]  pred_entry0,
  output logic [63:0]  pred_entry1,

  input  logic [1:0]   evict_valid,
  input  logic [111:0] evict_entry0,
  input  logic [111:0] evict_entry1,
  output logic         evict_ready,

  input  logic         icm_valid,
  input  logic [47:0]  icm_addr,

  output logic         llc_req_valid,
  output logic         llc_req_write,
  output logic [47:0]  llc_req_addr,
  output logic [255:0] llc_req_data,
  input  logic         llc_req_credit,
  input  logic         llc_rsp_valid,
  input  logic [255:0] llc_rsp_data,
  output logic         llc_rsp_credit,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);


  logic core_rst_synced;
  logic cfg_rst_synced;
  logic core_reset;
  logic cfg_reset;

  logic init_busy;
  logic init_ending;
  logic tag_clear_valid;
  logic [7:0] tag_clear_address;
  logic filter_clear_valid;
  logic [7:0] filter_clear_address;
  logic filter_clear_busy;
  logic filter_clear_request;

  logic spill_enable;
  logic fill_enable;
  logic [47:14] base;

  logic lookup_valid;
  logic [47:0] lookup_address;
  logic [7:0] return_valid;
  logic [7:0][1:0] return_hit;
  logic [7:0][63:0] return_entry0;
  logic [7:0][63:0] return_entry1;

  logic [INSTALL_WIDTH-1:0] install_valid;
  logic [INSTALL_WIDTH-1:0][99:0] install_entry;
  logic [7:0] install_ready;

  logic [7:0] victim_valid;
  logic [7:0][99:0] victim_entry;
  logic [7:0] victim_grant;
  logic [3:0] victim_lane_valid;
  logic [3:0][99:0] victim_lane_entry;

  logic write_request_valid;
  logic [35:0] write_request_region;
  logic write_grant;
  logic beat_valid;
  logic [255:0] beat_data;

  logic read_request_valid;
  logic [35:0] read_request_region;
  logic read_grant;
  logic merge_request_valid;
  logic [13:0] merge_request_line;
  logic merge_grant;
  logic [5:0] grant_staging_line;
  logic merge_arrival;
  logic stage_request;
  logic [5:0] stage_line;
  logic stage_grant;
  logic [1:0][255:0] stage_data;
  logic probe_valid;
  logic [35:0] probe_region;
  logic [4:0] probe_index;
  logic probe_take;
  logic probe_done;
  logic probe_present;
  logic [4:0] probe_done_index;
  logic staging_free;
  logic learn_valid;
  logic [35:0] learn_region;
  logic response_valid;
  logic [255:0] response_data;

  logic pack_idle;
  logic llc_idle;
  logic unpack_idle;
  logic filter_idle;

  logic event_lookup;
  logic event_lookup_hit;
  logic [1:0] event_evict_taken;
  logic [1:0] event_evict_discarded;
  logic [2:0] event_victim_dropped;
  logic event_entry_dropped;
  logic event_line_written;
  logic event_group_read;
  logic event_line_merged;
  logic event_merge_rejected;
  logic [1:0] event_miss_dropped;
  logic event_line_rejected;
  logic [7:0] bank_install;
  logic [7:0] bank_install_drop;
  logic [7:0] bank_victim;
  logic [7:0] bank_victim_drop;
  logic [3:0] installs;
  logic [3:0] installs_dropped;
  logic [3:0] victims;
  logic [3:0] victims_dropped;
  logic [13:0][3:0] event_count;

  logic [8:0] scan_in_unused;
  logic [11:0] icm_offset_unused;

  // Synchronize resets
  btb_sync u_core_reset_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_rst_synced)
  );

  btb_sync u_cfg_reset_sync (
    .clk      (cfg_clk),
    .data_in  (cfg_rst_n),
    .data_out (cfg_rst_synced)
  );

  assign core_reset = ~core_rst_synced;
  assign cfg_reset = ~cfg_rst_synced;

  // Clear walk
  btb_init u_init (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .filter_clear_request (filter_clear_request),
    .init_busy            (init_busy),
    .init_ending          (init_ending),
    .tag_clear_valid      (tag_clear_valid),
    .tag_clear_address    (tag_clear_address),
    .filter_clear_valid   (filter_clear_valid),
    .filter_clear_address (filter_clear_address),
    .filter_clear_busy    (filter_clear_busy)
  );

  // Fetch and prediction
  btb_lookup u_lookup (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .fetch_valid      (fetch_valid),
    .fetch_addr       (fetch_addr),
    .lookup_valid     (lookup_valid),
    .lookup_address   (lookup_address),
    .return_valid     (return_valid),
    .return_hit       (return_hit),
    .return_entry0    (return_entry0),
    .return_entry1    (return_entry1),
    .pred_valid       (pred_valid),
    .pred_hit         (pred_hit),
    .pred_entry0      (pred_entry0),
    .pred_entry1      (pred_entry1),
    .event_lookup     (event_lookup),
    .event_lookup_hit (event_lookup_hit)
  );

  // Target store banks
  btb_bank #(
    .BANK          (0),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_0 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[0]),
    .return_hit         (return_hit[0]),
    .return_entry0      (return_entry0[0]),
    .return_entry1      (return_entry1[0]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[0]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[0]),
    .victim_entry       (victim_entry[0]),
    .victim_grant       (victim_grant[0]),
    .event_install      (bank_install[0]),
    .event_install_drop (bank_install_drop[0]),
    .event_victim       (bank_victim[0]),
    .event_victim_drop  (bank_victim_drop[0])
  );

  btb_bank #(
    .BANK          (1),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_1 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[1]),
    .return_hit         (return_hit[1]),
    .return_entry0      (return_entry0[1]),
    .return_entry1      (return_entry1[1]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[1]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[1]),
    .victim_entry       (victim_entry[1]),
    .victim_grant       (victim_grant[1]),
    .event_install      (bank_install[1]),
    .event_install_drop (bank_install_drop[1]),
    .event_victim       (bank_victim[1]),
    .event_victim_drop  (bank_victim_drop[1])
  );

  btb_bank #(
    .BANK          (2),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_2 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[2]),
    .return_hit         (return_hit[2]),
    .return_entry0      (return_entry0[2]),
    .return_entry1      (return_entry1[2]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[2]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[2]),
    .victim_entry       (victim_entry[2]),
    .victim_grant       (victim_grant[2]),
    .event_install      (bank_install[2]),
    .event_install_drop (bank_install_drop[2]),
    .event_victim       (bank_victim[2]),
    .event_victim_drop  (bank_victim_drop[2])
  );

  btb_bank #(
    .BANK          (3),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_3 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[3]),
    .return_hit         (return_hit[3]),
    .return_entry0      (return_entry0[3]),
    .return_entry1      (return_entry1[3]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[3]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[3]),
    .victim_entry       (victim_entry[3]),
    .victim_grant       (victim_grant[3]),
    .event_install      (bank_install[3]),
    .event_install_drop (bank_install_drop[3]),
    .event_victim       (bank_victim[3]),
    .event_victim_drop  (bank_victim_drop[3])
  );

  btb_bank #(
    .BANK          (4),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_4 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[4]),
    .return_hit         (return_hit[4]),
    .return_entry0      (return_entry0[4]),
    .return_entry1      (return_entry1[4]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[4]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[4]),
    .victim_entry       (victim_entry[4]),
    .victim_grant       (victim_grant[4]),
    .event_install      (bank_install[4]),
    .event_install_drop (bank_install_drop[4]),
    .event_victim       (bank_victim[4]),
    .event_victim_drop  (bank_victim_drop[4])
  );

  btb_bank #(
    .BANK          (5),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_5 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[5]),
    .return_hit         (return_hit[5]),
    .return_entry0      (return_entry0[5]),
    .return_entry1      (return_entry1[5]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[5]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[5]),
    .victim_entry       (victim_entry[5]),
    .victim_grant       (victim_grant[5]),
    .event_install      (bank_install[5]),
    .event_install_drop (bank_install_drop[5]),
    .event_victim       (bank_victim[5]),
    .event_victim_drop  (bank_victim_drop[5])
  );

  btb_bank #(
    .BANK          (6),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_6 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[6]),
    .return_hit         (return_hit[6]),
    .return_entry0      (return_entry0[6]),
    .return_entry1      (return_entry1[6]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[6]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[6]),
    .victim_entry       (victim_entry[6]),
    .victim_grant       (victim_grant[6]),
    .event_install      (bank_install[6]),
    .event_install_drop (bank_install_drop[6]),
    .event_victim       (bank_victim[6]),
    .event_victim_drop  (bank_victim_drop[6])
  );

  btb_bank #(
    .BANK          (7),
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_bank_7 (
    .clk                (core_clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .init_busy          (init_busy),
    .lookup_valid       (lookup_valid),
    .lookup_address     (lookup_address),
    .return_valid       (return_valid[7]),
    .return_hit         (return_hit[7]),
    .return_entry0      (return_entry0[7]),
    .return_entry1      (return_entry1[7]),
    .install_valid      (install_valid),
    .install_entry      (install_entry),
    .install_ready      (install_ready[7]),
    .tag_clear_valid    (tag_clear_valid),
    .tag_clear_address  (tag_clear_address),
    .victim_valid       (victim_valid[7]),
    .victim_entry       (victim_entry[7]),
    .victim_grant       (victim_grant[7]),
    .event_install      (bank_install[7]),
    .event_install_drop (bank_install_drop[7]),
    .event_victim       (bank_victim[7]),
    .event_victim_drop  (bank_victim_drop[7])
  );

  // Victim lanes
  btb_victim_lanes u_victim_lanes (
    .clk               (core_clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .victim_valid      (victim_valid),
    .victim_entry      (victim_entry),
    .victim_grant      (victim_grant),
    .victim_lane_valid (victim_lane_valid),
    .victim_lane_entry (victim_lane_entry)
  );

  // Spill packer
  btb_pack u_pack (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .init_busy             (init_busy),
    .init_ending           (init_ending),
    .spill_enable          (spill_enable),
    .evict_valid           (evict_valid),
    .evict_entry0          (evict_entry0),
    .evict_entry1          (evict_entry1),
    .evict_ready           (evict_ready),
    .victim_lane_valid     (victim_lane_valid),
    .victim_lane_entry     (victim_lane_entry),
    .write_request_valid   (write_request_valid),
    .write_request_region  (write_request_region),
    .write_grant           (write_grant),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .probe_valid           (probe_valid),
    .probe_region          (probe_region),
    .probe_index           (probe_index),
    .probe_take            (probe_take),
    .probe_done            (probe_done),
    .probe_present         (probe_present),
    .probe_done_index      (probe_done_index),
    .merge_request_valid   (merge_request_valid),
    .merge_request_line    (merge_request_line),
    .merge_grant           (merge_grant),
    .grant_staging_line    (grant_staging_line),
    .merge_arrival         (merge_arrival),
    .stage_request         (stage_request),
    .stage_line            (stage_line),
    .stage_grant           (stage_grant),
    .stage_data            (stage_data),
    .pack_idle             (pack_idle),
    .event_evict_taken     (event_evict_taken),
    .event_evict_discarded (event_evict_discarded),
    .event_victim_dropped  (event_victim_dropped),
    .event_entry_dropped   (event_entry_dropped),
    .event_merge_rejected  (event_merge_rejected)
  );

  // Spill filter
  btb_filter u_filter (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .init_busy            (init_busy),
    .fill_enable          (fill_enable),
    .icm_valid            (icm_valid),
    .icm_addr             (icm_addr[47:12]),
    .filter_clear_valid   (filter_clear_valid),
    .filter_clear_address (filter_clear_address),
    .learn_valid          (learn_valid),
    .learn_region         (learn_region),
    .probe_valid          (probe_valid),
    .probe_region         (probe_region),
    .probe_index          (probe_index),
    .probe_take           (probe_take),
    .probe_done           (probe_done),
    .probe_present        (probe_present),
    .probe_done_index     (probe_done_index),
    .staging_free         (staging_free),
    .read_grant           (read_grant),
    .read_request_valid   (read_request_valid),
    .read_request_region  (read_request_region),
    .filter_idle          (filter_idle),
    .event_miss_dropped   (event_miss_dropped)
  );

  // LLC request and response
  btb_llc u_llc (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .init_busy            (init_busy),
    .base                 (base),
    .write_request_valid  (write_request_valid),
    .write_request_region (write_request_region),
    .write_grant          (write_grant),
    .beat_valid           (beat_valid),
    .beat_data            (beat_data),
    .read_request_valid   (read_request_valid),
    .read_request_line    (read_request_region[13:0]),
    .merge_request_valid  (merge_request_valid),
    .merge_request_line   (merge_request_line),
    .read_grant           (read_grant),
    .merge_grant          (merge_grant),
    .staging_free         (staging_free),
    .learn_valid          (learn_valid),
    .learn_region         (learn_region),
    .llc_req_valid        (llc_req_valid),
    .llc_req_write        (llc_req_write),
    .llc_req_addr         (llc_req_addr),
    .llc_req_data         (llc_req_data),
    .llc_req_credit       (llc_req_credit),
    .llc_rsp_valid        (llc_rsp_valid),
    .llc_rsp_data         (llc_rsp_data),
    .llc_rsp_credit       (llc_rsp_credit),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .llc_idle             (llc_idle),
    .event_line_written   (event_line_written),
    .event_group_read     (event_group_read),
    .event_line_merged    (event_line_merged)
  );

  // Unpacker and install lanes
  btb_unpack #(
    .INSTALL_WIDTH (INSTALL_WIDTH)
  ) u_unpack (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .init_busy           (init_busy),
    .read_grant          (read_grant),
    .merge_grant         (merge_grant),
    .read_region         (read_request_region),
    .grant_staging_line  (grant_staging_line),
    .merge_arrival       (merge_arrival),
    .stage_request       (stage_request),
    .stage_line          (stage_line),
    .stage_grant         (stage_grant),
    .stage_data          (stage_data),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .install_ready       (install_ready),
    .install_valid       (install_valid),
    .install_entry       (install_entry),
    .staging_free        (staging_free),
    .unpack_idle         (unpack_idle),
    .event_line_rejected (event_line_rejected)
  );

  // Add bank events
  always_comb begin
    installs = 4'd0;
    installs_dropped = 4'd0;
    victims = 4'd0;
    victims_dropped = 4'(event_victim_dropped);
    for (int bank = 0; bank < 8; bank++) begin
      installs = installs + 4'(bank_install[bank]);
      installs_dropped = installs_dropped + 4'(bank_install_drop[bank]);
      victims = victims + 4'(bank_victim[bank]);
      victims_dropped = victims_dropped + 4'(bank_victim_drop[bank]);
    end
  end

  // Order events by counter address
  assign event_count[0] = 4'(event_lookup);
  assign event_count[1] = 4'(event_lookup_hit);
  assign event_count[2] = 4'(event_evict_taken);
  assign event_count[3] = 4'(event_evict_discarded);
  assign event_count[4] = victims;
  assign event_count[5] = victims_dropped;
  assign event_count[6] = 4'(event_line_written);
  assign event_count[7] = 4'(event_entry_dropped);
  assign event_count[8] = 4'(event_line_merged);
  assign event_count[9] = 4'(event_group_read);
  assign event_count[10] = 4'(event_miss_dropped);
  assign event_count[11] = 4'(event_line_rejected) + 4'(event_merge_rejected);
  assign event_count[12] = installs;
  assign event_count[13] = installs_dropped;

  // Register port
  btb_regs u_regs (
    .cfg_clk              (cfg_clk),
    .cfg_reset            (cfg_reset),
    .cfg_req              (cfg_req),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_ack              (cfg_ack),
    .cfg_rdata            (cfg_rdata),
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .init_busy            (init_busy),
    .pack_idle            (pack_idle),
    .llc_idle             (llc_idle),
    .unpack_idle          (unpack_idle),
    .filter_idle          (filter_idle),
    .filter_clear_busy    (filter_clear_busy),
    .event_count          (event_count),
    .spill_enable         (spill_enable),
    .fill_enable          (fill_enable),
    .base                 (base),
    .filter_clear_request (filter_clear_request)
  );

  // Sink the miss offset
  // The filter works on regions, so the low miss address bits are never used.
  assign icm_offset_unused = icm_addr[11:0];

  // Tie off scan
  // The chains are stitched after placement, so the scan pins carry nothing
  // in the RTL.
  assign scan_in_unused = scan_in;
  assign scan_out = 9'd0;

endmodule
