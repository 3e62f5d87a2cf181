// XGS-PON upstream TC deframer and reassembly block.
module xgtc_rx
  import xgtc_pkg::*;
  import reasm_pkg::*;
#(
  parameter int CONTEXTS_PER_PORT = 32
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // WEST, INPUT WORDS
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_port,
  input  logic         in_sob,
  input  logic         in_eob,

  // NORTH, DESCRIPTORS AND DBRU REPORTS
  input  logic         bwm_valid,
  input  logic [63:0]  bwm_data,
  output logic         bwm_ready,
  output logic [15:0]  bwm_room,
  output logic [15:0]  bwm_time,
  output logic         dbru_valid,
  output logic [47:0]  dbru_data,

  // NORTH, REGISTER RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // EAST, PACKET BUFFER
  output logic         pb_valid,
  output logic [255:0] pb_data,
  output logic [5:0]   pb_bytes,
  output logic         pb_sop,
  output logic         pb_eop,
  output logic         pb_err,
  output logic [15:0]  pb_handle,
  output logic [1:0]   pb_key,
  input  logic         pb_credit,

  // EAST, PLOAMU
  output logic         ploam_valid,
  output logic [63:0]  ploam_data,
  output logic [3:0]   ploam_port,
  output logic         ploam_last,
  input  logic         ploam_ready,

  // SOUTH, SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // RESETS
  // ==========================================================================

  logic core_rst;
  logic ring_rst;
  logic core_rst_in_ring;
  logic ring_rst_in_core;

  sync_2ff u_core_rst_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (!core_rst_n),
    .sync_out (core_rst)
  );

  sync_2ff u_ring_rst_sync (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (!ring_rst_n),
    .sync_out (ring_rst)
  );

  sync_2ff u_core_rst_to_ring (
    .clk      (ring_clk),
    .rst      (1'b0),
    .async_in (!core_rst_n),
    .sync_out (core_rst_in_ring)
  );

  sync_2ff u_ring_rst_to_core (
    .clk      (core_clk),
    .rst      (1'b0),
    .async_in (!ring_rst_n),
    .sync_out (ring_rst_in_core)
  );

  // ==========================================================================
  // S0 TO S2: INPUT FLOPS, HEADER DECODERS, BURST HEADER
  // ==========================================================================

  logic         s0_valid;
  logic         s0_sob;
  logic         s0_eob;
  logic [3:0]   s0_port;
  logic [255:0] s0_data;
  logic [31:0]  s0_tail;
  logic         s2_valid;
  logic         s2_sob;
  logic         s2_eob;
  logic [3:0]   s2_port;
  logic [255:0] s2_data;
  logic [31:0]  s2_tail;

  rx_input u_rx_input (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_port     (in_port),
    .in_sob      (in_sob),
    .in_eob      (in_eob),
    .s0_valid    (s0_valid),
    .s0_sob      (s0_sob),
    .s0_eob      (s0_eob),
    .s0_port     (s0_port),
    .s0_data     (s0_data),
    .s0_tail     (s0_tail),
    .s2_valid    (s2_valid),
    .s2_sob      (s2_sob),
    .s2_eob      (s2_eob),
    .s2_port     (s2_port),
    .s2_data     (s2_data),
    .s2_tail     (s2_tail)
  );

  // Candidate j starts at lane j - 1, so candidate 0 straddles the port's
  // previous word and takes its last lane from the tail.
  logic [8:0][31:0] s0_lanes;
  logic [7:0][1:0]  hdr_status;
  logic [7:0][13:0] hdr_pli;
  logic [7:0][1:0]  hdr_key;
  logic [7:0][15:0] hdr_port_id;
  logic [7:0]       hdr_lf;
  logic [7:0][12:0] hdr_next_lane;

  assign s0_lanes = {s0_tail, s0_data};

  for (genvar j = 0; j < 8; j++) begin : u_dec
    xgem_hdr_dec #(
      .START_LANE (j - 1)
    ) u_hdr_dec (
      .core_clk      (core_clk),
      .rst           (core_rst),
      .test_enable   (scan_en),
      .cand_valid    (s0_valid),
      .cand          ({s0_lanes[8 - j], s0_lanes[7 - j]}),
      .cand_port     (s0_port),
      .next_tail     (s0_lanes[0]),
      .hdr_status    (hdr_status[j]),
      .hdr_pli       (hdr_pli[j]),
      .hdr_key       (hdr_key[j]),
      .hdr_port_id   (hdr_port_id[j]),
      .hdr_lf        (hdr_lf[j]),
      .hdr_next_lane (hdr_next_lane[j])
    );
  end

  logic [1:0]  bh_status;
  logic [9:0]  bh_onu_id;
  logic [31:0] bip_fold [8];
  logic [7:0]  crc_ok;

  burst_hdr_check u_burst_hdr (
    .core_clk    (core_clk),
    .rst         (core_rst),
    .test_enable (scan_en),
    .word_valid  (s0_valid),
    .word        (s0_data),
    .bh_status   (bh_status),
    .bh_onu_id   (bh_onu_id),
    .bip_fold    (bip_fold),
    .crc_ok      (crc_ok)
  );

  // ==========================================================================
  // S3: DESCRIPTORS, BURSTS, BOUNDARIES, DBRU AND PLOAMU
  // ==========================================================================

  logic [3:0]       queue_read_port;
  logic [7:0]       queue_first;
  logic [7:0]       queue_ploam;
  logic [7:0]       queue_dbru;
  logic [7:0][9:0]  queue_onu;
  logic [7:0][13:0] queue_alloc;
  logic [7:0][16:0] queue_start;
  logic [7:0][16:0] queue_end;
  logic [7:0]       queue_dropped;
  logic [3:0]       queue_tail;
  logic             queue_head_valid;
  logic [3:0]       queue_head_port;
  logic [3:0]       queue_head_seq;
  logic [1:0]       missed_valid;
  logic [2:0]       missed_pair;
  logic [1:0][3:0]  missed_head;
  logic [1:0][3:0]  missed_size;
  logic [1:0][9:0]  missed_onu;
  logic [1:0]       missed_taken;
  logic [2:0]       cnt_descriptors_dropped;

  bwm_queue u_bwm_queue (
    .core_clk                (core_clk),
    .rst                     (core_rst),
    .test_enable             (scan_en),
    .bwm_valid               (bwm_valid),
    .bwm_data                (bwm_data),
    .bwm_ready               (bwm_ready),
    .bwm_room                (bwm_room),
    .bwm_time                (bwm_time),
    .early_valid             (s0_valid),
    .early_port              (s0_port),
    .read_port               (queue_read_port),
    .read_first              (queue_first),
    .read_ploam              (queue_ploam),
    .read_dbru               (queue_dbru),
    .read_onu                (queue_onu),
    .read_alloc              (queue_alloc),
    .read_start              (queue_start),
    .read_end                (queue_end),
    .read_dropped            (queue_dropped),
    .read_tail               (queue_tail),
    .head_valid              (queue_head_valid),
    .head_port               (queue_head_port),
    .head_seq                (queue_head_seq),
    .missed_valid            (missed_valid),
    .missed_pair             (missed_pair),
    .missed_head             (missed_head),
    .missed_size             (missed_size),
    .missed_onu              (missed_onu),
    .missed_taken            (missed_taken),
    .cnt_descriptors_dropped (cnt_descriptors_dropped)
  );

  logic [8:0]       burst_header_lanes;
  logic [7:0]       burst_restart_lanes;
  logic [3:0][8:0]  slot_header_lanes;
  logic [3:0][12:0] slot_end_lane;
  logic [3:0]       slot_in_burst;
  logic             burst_run;
  logic             burst_resync_before;
  logic             burst_resync_after;
  logic             burst_lost;
  logic [15:0]      lost_new;
  logic [3:0]       sweep_port;
  logic             sweep_take;
  logic             sweep_done;
  logic [1:0][9:0]  sweep_onu;
  logic [1:0]       sweep_onu_valid;
  logic [3:0]       report_valid;
  logic [3:0][47:0] report_data;
  logic             capture_start;
  logic             capture_finish;
  logic             capture_fail;
  logic             capture_lost;
  logic [3:0]       capture_port;
  logic [31:0]      capture_tail;
  logic [2:0]       cnt_bursts_accepted;
  logic [2:0]       cnt_burst_hec_corrected;
  logic [2:0]       cnt_burst_hec_failed;
  logic [2:0]       cnt_bip_errors;
  logic [2:0]       cnt_descriptors_retired;
  logic [2:0]       cnt_bursts_unmatched;
  logic [2:0]       cnt_burst_framing_errors;

  burst_tracker u_burst_tracker (
    .core_clk                (core_clk),
    .rst                     (core_rst),
    .test_enable             (scan_en),
    .s0_valid                (s0_valid),
    .s0_sob                  (s0_sob),
    .s0_port                 (s0_port),
    .s2_valid                (s2_valid),
    .s2_sob                  (s2_sob),
    .s2_eob                  (s2_eob),
    .s2_port                 (s2_port),
    .s2_data                 (s2_data),
    .s2_tail                 (s2_tail),
    .bh_status               (bh_status),
    .bh_onu_id               (bh_onu_id),
    .bip_fold                (bip_fold),
    .crc_ok                  (crc_ok),
    .queue_read_port         (queue_read_port),
    .queue_first             (queue_first),
    .queue_ploam             (queue_ploam),
    .queue_dbru              (queue_dbru),
    .queue_onu               (queue_onu),
    .queue_alloc             (queue_alloc),
    .queue_start             (queue_start),
    .queue_end               (queue_end),
    .queue_dropped           (queue_dropped),
    .queue_tail              (queue_tail),
    .queue_head_valid        (queue_head_valid),
    .queue_head_port         (queue_head_port),
    .queue_head_seq          (queue_head_seq),
    .missed_valid            (missed_valid),
    .missed_pair             (missed_pair),
    .missed_head             (missed_head),
    .missed_size             (missed_size),
    .missed_onu              (missed_onu),
    .missed_taken            (missed_taken),
    .burst_header_lanes      (burst_header_lanes),
    .burst_restart_lanes     (burst_restart_lanes),
    .slot_header_lanes       (slot_header_lanes),
    .slot_end_lane           (slot_end_lane),
    .slot_in_burst           (slot_in_burst),
    .burst_run               (burst_run),
    .burst_resync_before     (burst_resync_before),
    .burst_resync_after      (burst_resync_after),
    .burst_lost              (burst_lost),
    .lost_new                (lost_new),
    .sweep_port              (sweep_port),
    .sweep_take              (sweep_take),
    .sweep_done              (sweep_done),
    .sweep_onu               (sweep_onu),
    .sweep_onu_valid         (sweep_onu_valid),
    .report_valid            (report_valid),
    .report_data             (report_data),
    .capture_start           (capture_start),
    .capture_finish          (capture_finish),
    .capture_fail            (capture_fail),
    .capture_lost            (capture_lost),
    .capture_port            (capture_port),
    .capture_tail            (capture_tail),
    .cnt_bursts_accepted     (cnt_bursts_accepted),
    .cnt_burst_hec_corrected (cnt_burst_hec_corrected),
    .cnt_burst_hec_failed    (cnt_burst_hec_failed),
    .cnt_bip_errors          (cnt_bip_errors),
    .cnt_descriptors_retired (cnt_descriptors_retired),
    .cnt_bursts_unmatched    (cnt_bursts_unmatched),
    .cnt_framing_errors      (cnt_burst_framing_errors)
  );

  logic         s3_valid;
  logic [3:0]   s3_port;
  logic [255:0] s3_data;
  segment_t     s3_seg [3];
  logic         s3_resync_before;
  logic         s3_resync_after;
  logic         s3_lost;
  logic [2:0]   cnt_xgem_hec_corrected;
  logic [2:0]   cnt_xgem_hec_failed;
  logic [2:0]   cnt_boundary_framing_errors;

  boundary_tracker u_boundary_tracker (
    .core_clk               (core_clk),
    .rst                    (core_rst),
    .test_enable            (scan_en),
    .s0_valid               (s0_valid),
    .s0_port                (s0_port),
    .s2_valid               (s2_valid),
    .s2_sob                 (s2_sob),
    .s2_port                (s2_port),
    .s2_data                (s2_data),
    .hdr_status             (hdr_status),
    .hdr_pli                (hdr_pli),
    .hdr_key                (hdr_key),
    .hdr_port_id            (hdr_port_id),
    .hdr_lf                 (hdr_lf),
    .hdr_next_lane          (hdr_next_lane),
    .burst_header_lanes     (burst_header_lanes),
    .burst_restart_lanes    (burst_restart_lanes),
    .slot_header_lanes      (slot_header_lanes),
    .slot_end_lane          (slot_end_lane),
    .slot_in_burst          (slot_in_burst),
    .burst_run              (burst_run),
    .burst_resync_before    (burst_resync_before),
    .burst_resync_after     (burst_resync_after),
    .burst_lost             (burst_lost),
    .s3_valid               (s3_valid),
    .s3_port                (s3_port),
    .s3_data                (s3_data),
    .s3_seg                 (s3_seg),
    .s3_resync_before       (s3_resync_before),
    .s3_resync_after        (s3_resync_after),
    .s3_lost                (s3_lost),
    .cnt_xgem_hec_corrected (cnt_xgem_hec_corrected),
    .cnt_xgem_hec_failed    (cnt_xgem_hec_failed),
    .cnt_framing_errors     (cnt_boundary_framing_errors)
  );

  logic [2:0] cnt_dbru_crc_errors;
  logic [2:0] cnt_dbru_reports_dropped;

  dbru_report u_dbru_report (
    .core_clk            (core_clk),
    .rst                 (core_rst),
    .test_enable         (scan_en),
    .report_valid        (report_valid),
    .report_data         (report_data),
    .dbru_valid          (dbru_valid),
    .dbru_data           (dbru_data),
    .cnt_dbru_crc_errors (cnt_dbru_crc_errors),
    .cnt_reports_dropped (cnt_dbru_reports_dropped)
  );

  logic [2:0] cnt_ploam_reports_dropped;

  ploam_capture u_ploam_capture (
    .core_clk            (core_clk),
    .rst                 (core_rst),
    .test_enable         (scan_en),
    .capture_start       (capture_start),
    .capture_finish      (capture_finish),
    .capture_fail        (capture_fail),
    .capture_lost        (capture_lost),
    .capture_port        (capture_port),
    .capture_tail        (capture_tail),
    .s3_data             (s3_data),
    .ploam_valid         (ploam_valid),
    .ploam_data          (ploam_data),
    .ploam_port          (ploam_port),
    .ploam_last          (ploam_last),
    .ploam_ready         (ploam_ready),
    .cnt_reports_dropped (cnt_ploam_reports_dropped)
  );

  // ==========================================================================
  // S4 TO S9: REASSEMBLY AND OUTPUT
  // ==========================================================================

  logic [PORTS-1:0][15:0]           port_base;
  logic [PORTS-1:0]                 base_changed;
  logic                             ctx_req_valid;
  logic                             ctx_req_ready;
  logic                             ctx_req_write;
  logic [9:0]                       ctx_req_index;
  logic [27:0]                      ctx_req_wdata;
  logic                             ctx_rsp_valid;
  logic [27:0]                      ctx_rsp_rdata;
  logic [3:0]                       s5_merge_port;
  merge_beat_t                      s6_beat;
  merge_lane_t [LANES-1:0]          s6_lane;
  logic [255:0]                     s6_data;
  logic [SEGMENTS-1:0][31:0]        s6_mask;
  logic [BANKS_MAX-1:0][15:0]       s6_fetch_handle;
  logic [BANKS_MAX-1:0][255:0]      s6_fetch_residue;
  logic [BANKS_MAX-1:0][1:0][255:0] wb_data;
  logic [1:0]                       sure_to_leave;
  logic [2:0]                       cnt_words_dropped;
  logic [2:0]                       cnt_frames_discarded;

  reasm_lookup #(
    .CONTEXTS_PER_PORT (CONTEXTS_PER_PORT)
  ) u_reasm_lookup (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .test_enable          (scan_en),
    .s2_port              (s2_port),
    .s3_valid             (s3_valid),
    .s3_port              (s3_port),
    .s3_data              (s3_data),
    .s3_seg               (s3_seg),
    .s3_resync_before     (s3_resync_before),
    .s3_resync_after      (s3_resync_after),
    .s3_lost              (s3_lost),
    .lost_new             (lost_new),
    .sweep_port           (sweep_port),
    .sweep_take           (sweep_take),
    .sweep_done           (sweep_done),
    .sweep_onu            (sweep_onu),
    .sweep_onu_valid      (sweep_onu_valid),
    .port_base            (port_base),
    .base_changed         (base_changed),
    .ctx_req_valid        (ctx_req_valid),
    .ctx_req_ready        (ctx_req_ready),
    .ctx_req_write        (ctx_req_write),
    .ctx_req_index        (ctx_req_index),
    .ctx_req_wdata        (ctx_req_wdata),
    .ctx_req_abort        (ring_rst_in_core),
    .ctx_rsp_valid        (ctx_rsp_valid),
    .ctx_rsp_rdata        (ctx_rsp_rdata),
    .s5_port              (s5_merge_port),
    .s6_beat              (s6_beat),
    .s6_lane              (s6_lane),
    .s6_data              (s6_data),
    .s6_mask              (s6_mask),
    .s6_fetch_handle      (s6_fetch_handle),
    .s6_fetch_residue     (s6_fetch_residue),
    .wb_data              (wb_data),
    .word_sent            (pb_valid),
    .sure_to_leave        (sure_to_leave),
    .cnt_words_dropped    (cnt_words_dropped),
    .cnt_frames_discarded (cnt_frames_discarded)
  );

  logic [OUT_SLOTS-1:0]       s7_valid;
  out_word_t [OUT_SLOTS-1:0]  s7_word;

  reasm_merge u_reasm_merge (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .s5_port          (s5_merge_port),
    .s6_beat          (s6_beat),
    .s6_lane          (s6_lane),
    .s6_data          (s6_data),
    .s6_mask          (s6_mask),
    .s6_fetch_handle  (s6_fetch_handle),
    .s6_fetch_residue (s6_fetch_residue),
    .wb_data          (wb_data),
    .s7_valid         (s7_valid),
    .s7_word          (s7_word)
  );

  logic [2:0] cnt_sdus_errored;

  pb_out u_pb_out (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (scan_en),
    .s7_valid         (s7_valid),
    .s7_word          (s7_word),
    .pb_valid         (pb_valid),
    .pb_data          (pb_data),
    .pb_bytes         (pb_bytes),
    .pb_sop           (pb_sop),
    .pb_eop           (pb_eop),
    .pb_err           (pb_err),
    .pb_handle        (pb_handle),
    .pb_key           (pb_key),
    .pb_credit        (pb_credit),
    .sure_to_leave    (sure_to_leave),
    .cnt_sdus_errored (cnt_sdus_errored)
  );

  // ==========================================================================
  // REGISTER RING
  // ==========================================================================

  logic [COUNTERS-1:0][2:0] count_incr;

  // COUNTER GATHER
  // framing_errors and reports_dropped each add the events of two units, which
  // can exceed the 7 a cycle that the counter takes. The excess is carried
  // into the next cycle, so that no event is lost.
  logic [4:0] framing_errors_sum;
  logic [4:0] reports_dropped_sum;
  logic [2:0] framing_errors_taken;
  logic [2:0] reports_dropped_taken;
  logic [2:0] framing_errors_carry;
  logic [2:0] reports_dropped_carry;

  assign framing_errors_sum = 5'(cnt_burst_framing_errors) + 5'(cnt_boundary_framing_errors) + 5'(framing_errors_carry);
  assign reports_dropped_sum = 5'(cnt_dbru_reports_dropped) + 5'(cnt_ploam_reports_dropped) + 5'(reports_dropped_carry);
  assign framing_errors_taken = (framing_errors_sum > 5'd7) ? 3'd7 : framing_errors_sum[2:0];
  assign reports_dropped_taken = (reports_dropped_sum > 5'd7) ? 3'd7 : reports_dropped_sum[2:0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      framing_errors_carry <= 3'd0;
      reports_dropped_carry <= 3'd0;
    end else begin
      framing_errors_carry <= 3'(framing_errors_sum - 5'(framing_errors_taken));
      reports_dropped_carry <= 3'(reports_dropped_sum - 5'(reports_dropped_taken));
    end
  end

  always_comb begin
    count_incr = '0;
    count_incr[CNT_WORDS_ACCEPTED] = {2'd0, s0_valid};
    count_incr[CNT_WORDS_DROPPED] = cnt_words_dropped;
    count_incr[CNT_BURSTS_ACCEPTED] = cnt_bursts_accepted;
    count_incr[CNT_BURST_HEC_CORRECTED] = cnt_burst_hec_corrected;
    count_incr[CNT_BURST_HEC_FAILED] = cnt_burst_hec_failed;
    count_incr[CNT_XGEM_HEC_CORRECTED] = cnt_xgem_hec_corrected;
    count_incr[CNT_XGEM_HEC_FAILED] = cnt_xgem_hec_failed;
    count_incr[CNT_BIP_ERRORS] = cnt_bip_errors;
    count_incr[CNT_DBRU_CRC_ERRORS] = cnt_dbru_crc_errors;
    count_incr[CNT_DESCRIPTORS_DROPPED] = cnt_descriptors_dropped;
    count_incr[CNT_DESCRIPTORS_RETIRED] = cnt_descriptors_retired;
    count_incr[CNT_BURSTS_UNMATCHED] = cnt_bursts_unmatched;
    count_incr[CNT_FRAMES_DISCARDED] = cnt_frames_discarded;
    count_incr[CNT_FRAMING_ERRORS] = framing_errors_taken;
    count_incr[CNT_REPORTS_DROPPED] = reports_dropped_taken;
    count_incr[CNT_SDUS_ERRORED] = cnt_sdus_errored;
  end

  // CARRY BOUND
  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (framing_errors_sum < 5'd14);
      assert (reports_dropped_sum < 5'd14);
    end
  end

  reg_ring #(
    .CONTEXTS_PER_PORT (CONTEXTS_PER_PORT)
  ) u_reg_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst_in_ring (core_rst_in_ring),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .ring_rst_in_core (ring_rst_in_core),
    .test_enable      (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .port_base        (port_base),
    .base_changed     (base_changed),
    .count_incr       (count_incr),
    .ctx_req_valid    (ctx_req_valid),
    .ctx_req_ready    (ctx_req_ready),
    .ctx_req_write    (ctx_req_write),
    .ctx_req_index    (ctx_req_index),
    .ctx_req_wdata    (ctx_req_wdata),
    .ctx_rsp_valid    (ctx_rsp_valid),
    .ctx_rsp_rdata    (ctx_rsp_rdata)
  );

  // ==========================================================================
  // SCAN
  // ==========================================================================

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
