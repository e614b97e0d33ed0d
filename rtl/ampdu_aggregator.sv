// A-MPDU aggregation engine, top level.
// Joins the control path, the eight packer slots, the lane crossbar and the register file, and
// gates the port handshakes with the asynchronously asserted reset of their domain.
module ampdu_aggregator #(
  parameter int FIT_DEPTH = 12,
  localparam int SCAN_CHAINS = 80
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_reg,
  input  logic                   rst_reg_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   mac_req_valid,
  output logic                   mac_req_ready,
  input  logic [63:0]            mac_req_data,

  input  logic                   mac_dma_valid,
  output logic [7:0]             mac_dma_ready,
  input  logic [2:0]             mac_dma_user,
  input  logic [127:0]           mac_dma_data,
  input  logic [3:0]             mac_dma_bytes,
  input  logic                   mac_dma_last,

  output logic [7:0]             phy_lane_valid,
  input  logic [7:0]             phy_lane_ready,
  output logic [511:0]           phy_lane_data,
  output logic [7:0]             phy_lane_last,

  output logic                   phy_len_valid,
  output logic [7:0]             phy_len_tag,
  output logic                   phy_len_last,
  output logic [2:0]             phy_len_slot,
  output logic [2:0]             phy_len_lane,
  output logic [23:0]            phy_len_psdu_length,
  output logic [23:0]            phy_len_eof_pad,
  output logic [4:0]             phy_len_mpdu_count,
  output logic                   phy_len_error,
  output logic [8:0]             phy_len_nsym,
  output logic [2:0]             phy_len_ainit,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata
);

  // Resets
  logic rst_n;
  logic rst_reg_sync_n;

  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_n)
  );

  reset_sync u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (rst_reg_sync_n)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Port handshakes before the reset gating
  logic       mac_req_ready_q;
  logic [7:0] mac_dma_ready_q;
  logic [7:0] phy_lane_valid_q;
  logic       phy_len_valid_q;

  // Register file
  logic        reg_ack_q;
  logic [4:0]  cfg_max_mpdus;
  logic        cfg_single_eof;
  logic        cfg_landed;
  logic [7:0]  flush_request;
  logic [7:0]  slot_error;
  logic [7:0]  error_cause_queue;
  logic [7:0]  error_cause_data;
  logic [15:0] error_count;
  logic [31:0] request_count;
  logic [15:0] malformed_count;
  logic [7:0]  flush_pending;

  register_file u_register_file (
    .clk_reg           (clk_reg),
    .rst_reg_n         (rst_reg_sync_n),
    .clk               (clk_core),
    .rst_n             (rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack_q),
    .reg_rdata         (reg_rdata),
    .cfg_max_mpdus     (cfg_max_mpdus),
    .cfg_single_eof    (cfg_single_eof),
    .cfg_landed        (cfg_landed),
    .flush_request     (flush_request),
    .slot_error        (slot_error),
    .error_cause_queue (error_cause_queue),
    .error_cause_data  (error_cause_data),
    .error_count       (error_count),
    .request_count     (request_count),
    .malformed_count   (malformed_count),
    .flush_pending     (flush_pending)
  );

  // Request intake
  // Must equal the LIST_DEPTH of the packer, whose subframe list the header admission reserves
  localparam int LIST_DEPTH = 32;

  logic            desc_valid;
  logic [7:0]      desc_slots;
  logic [13:0]     desc_length;
  logic [12:0]     desc_words;
  logic            desc_zero;
  logic [7:0]      queue_fault;
  logic [7:0][5:0] queue_tail;
  logic [7:0][5:0] queue_committed;
  logic [7:0][5:0] push_pending;
  logic [7:0][5:0] list_count;
  logic [7:0][5:0] window_count;
  logic [7:0]      commit_fire;
  logic            commit_keep;
  logic            pass1_advance;
  logic            issue_valid;
  logic [2:0]      issue_slot;
  logic [2:0]      issue_lane;
  logic [3:0]      issue_ru;
  logic [3:0]      issue_mcs;
  logic [1:0]      issue_nss;
  logic [2:0]      issue_ampdu_exp;
  logic [5:0]      issue_tail;
  logic [4:0]      issue_max_mpdus;
  logic [4:0]      issue_request;
  logic            issue_last;
  logic [7:0]      issue_tag;
  logic [8:0]      issue_txop;
  logic            issue_single_eof;
  logic            issue_error;
  logic            request_open;
  logic [4:0]      open_request;
  logic [31:0]     request_bad;
  logic            release_valid;
  logic [2:0]      release_slot;
  logic [2:0]      release_lane;
  logic [7:0]      lane_done;
  logic [7:0][3:0] slot_done;
  logic [7:0]      data_fault;
  logic [7:0]      flush;

  request_intake #(
    .FIT_DEPTH  (FIT_DEPTH),
    .LIST_DEPTH (LIST_DEPTH)
  ) u_request_intake (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .mac_req_valid     (mac_req_valid),
    .mac_req_ready     (mac_req_ready_q),
    .mac_req_data      (mac_req_data),
    .cfg_max_mpdus     (cfg_max_mpdus),
    .cfg_single_eof    (cfg_single_eof),
    .cfg_landed        (cfg_landed),
    .flush_request     (flush_request),
    .desc_valid        (desc_valid),
    .desc_slots        (desc_slots),
    .desc_length       (desc_length),
    .desc_words        (desc_words),
    .desc_zero         (desc_zero),
    .queue_fault       (queue_fault),
    .queue_tail        (queue_tail),
    .queue_committed   (queue_committed),
    .push_pending      (push_pending),
    .list_count        (list_count),
    .commit_fire       (commit_fire),
    .commit_keep       (commit_keep),
    .pass1_advance     (pass1_advance),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .issue_lane        (issue_lane),
    .issue_ru          (issue_ru),
    .issue_mcs         (issue_mcs),
    .issue_nss         (issue_nss),
    .issue_ampdu_exp   (issue_ampdu_exp),
    .issue_tail        (issue_tail),
    .issue_max_mpdus   (issue_max_mpdus),
    .issue_request     (issue_request),
    .issue_last        (issue_last),
    .issue_tag         (issue_tag),
    .issue_txop        (issue_txop),
    .issue_single_eof  (issue_single_eof),
    .issue_error       (issue_error),
    .request_open      (request_open),
    .open_request      (open_request),
    .request_bad       (request_bad),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .release_lane      (release_lane),
    .lane_done         (lane_done),
    .slot_done         (slot_done),
    .data_fault        (data_fault),
    .flush             (flush),
    .slot_error        (slot_error),
    .error_cause_queue (error_cause_queue),
    .error_cause_data  (error_cause_data),
    .error_count       (error_count),
    .request_count     (request_count),
    .malformed_count   (malformed_count),
    .flush_pending     (flush_pending)
  );

  // Descriptor queues
  logic [7:0]       append;
  logic [7:0]       queue_full;
  logic [7:0]       subframe_valid;
  logic [7:0][13:0] subframe_length;
  logic [7:0]       subframe_ready;

  descriptor_queue u_descriptor_queue (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .desc_valid      (desc_valid),
    .desc_slots      (desc_slots),
    .desc_length     (desc_length),
    .desc_zero       (desc_zero),
    .slot_error      (slot_error),
    .flush           (flush),
    .queue_full      (queue_full),
    .queue_committed (queue_committed),
    .queue_fault     (queue_fault),
    .queue_tail      (queue_tail),
    .append          (append),
    .list_count      (list_count),
    .push_pending    (push_pending),
    .subframe_valid  (subframe_valid),
    .subframe_length (subframe_length),
    .subframe_ready  (subframe_ready)
  );

  // Length pipeline
  logic                   equalizer_ready;
  logic                   pick_advance;
  logic [7:0]             pick_valid;
  logic [16:0]            pick_capacity;
  logic [2:0]             pick_ampdu_exp;
  logic [5:0]             pick_tail;
  logic [4:0]             pick_limit;
  logic [7:0][4:0]        result_count;
  logic [7:0][16:0]       result_sum;
  logic [7:0][16:0]       result_next_sum;
  logic [7:0]             result_next_fits;
  logic                   reserve_valid;
  logic                   reserve_last;
  logic                   user_valid;
  logic [2:0]             user_slot;
  logic [2:0]             user_lane;
  logic [7:0]             user_tag;
  logic                   user_last;
  logic                   user_error;
  logic                   user_single_eof;
  logic [8:0]             user_txop;
  logic [4:0]             user_count;
  logic [16:0]            user_sum;
  logic [16:0]            user_next_sum;
  logic                   user_next_fits;
  logic [17:0]            user_ndbps;
  logic [15:0]            user_ndbps_short;
  logic [8:0]             user_nsym;
  logic [2:0]             user_ainit;

  length_calculator #(
    .FIT_DEPTH (FIT_DEPTH)
  ) u_length_calculator (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .issue_lane       (issue_lane),
    .issue_ru         (issue_ru),
    .issue_mcs        (issue_mcs),
    .issue_nss        (issue_nss),
    .issue_ampdu_exp  (issue_ampdu_exp),
    .issue_tail       (issue_tail),
    .issue_max_mpdus  (issue_max_mpdus),
    .issue_request    (issue_request),
    .issue_last       (issue_last),
    .issue_tag        (issue_tag),
    .issue_txop       (issue_txop),
    .issue_single_eof (issue_single_eof),
    .issue_error      (issue_error),
    .request_open     (request_open),
    .open_request     (open_request),
    .request_bad      (request_bad),
    .equalizer_ready  (equalizer_ready),
    .flush            (flush),
    .window_count     (window_count),
    .pass1_advance    (pass1_advance),
    .pick_advance     (pick_advance),
    .pick_valid       (pick_valid),
    .pick_capacity    (pick_capacity),
    .pick_ampdu_exp   (pick_ampdu_exp),
    .pick_tail        (pick_tail),
    .pick_limit       (pick_limit),
    .result_count     (result_count),
    .result_sum       (result_sum),
    .result_next_sum  (result_next_sum),
    .result_next_fits (result_next_fits),
    .commit_fire      (commit_fire),
    .commit_keep      (commit_keep),
    .queue_committed  (queue_committed),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .release_lane     (release_lane),
    .reserve_valid    (reserve_valid),
    .reserve_last     (reserve_last),
    .user_valid       (user_valid),
    .user_slot        (user_slot),
    .user_lane        (user_lane),
    .user_tag         (user_tag),
    .user_last        (user_last),
    .user_error       (user_error),
    .user_single_eof  (user_single_eof),
    .user_txop        (user_txop),
    .user_count       (user_count),
    .user_sum         (user_sum),
    .user_next_sum    (user_next_sum),
    .user_next_fits   (user_next_fits),
    .user_ndbps       (user_ndbps),
    .user_ndbps_short (user_ndbps_short),
    .user_nsym        (user_nsym),
    .user_ainit       (user_ainit)
  );

  // Equalizer and pass 2
  logic            report_valid;
  logic [7:0]      report_tag;
  logic            report_last;
  logic [2:0]      report_slot;
  logic [2:0]      report_lane;
  logic [23:0]     report_psdu_length;
  logic [23:0]     report_eof_pad;
  logic [4:0]      report_mpdu_count;
  logic            report_error;
  logic            report_eof_single;
  logic [8:0]      report_nsym;
  logic [2:0]      report_ainit;

  duration_equalizer u_duration_equalizer (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .reserve_valid      (reserve_valid),
    .reserve_last       (reserve_last),
    .equalizer_ready    (equalizer_ready),
    .user_valid         (user_valid),
    .user_slot          (user_slot),
    .user_lane          (user_lane),
    .user_tag           (user_tag),
    .user_last          (user_last),
    .user_error         (user_error),
    .user_single_eof    (user_single_eof),
    .user_txop          (user_txop),
    .user_count         (user_count),
    .user_sum           (user_sum),
    .user_next_sum      (user_next_sum),
    .user_next_fits     (user_next_fits),
    .user_ndbps         (user_ndbps),
    .user_ndbps_short   (user_ndbps_short),
    .user_nsym          (user_nsym),
    .user_ainit         (user_ainit),
    .report_valid       (report_valid),
    .report_tag         (report_tag),
    .report_last        (report_last),
    .report_slot        (report_slot),
    .report_lane        (report_lane),
    .report_psdu_length (report_psdu_length),
    .report_eof_pad     (report_eof_pad),
    .report_mpdu_count  (report_mpdu_count),
    .report_error       (report_error),
    .report_eof_single  (report_eof_single),
    .report_nsym        (report_nsym),
    .report_ainit       (report_ainit)
  );

  // Length report
  logic [7:0]       ppdu_valid;
  logic [7:0][4:0]  ppdu_mpdu_count;
  logic [7:0][23:0] ppdu_psdu_length;
  logic [7:0]       ppdu_eof_single;
  logic [7:0]       ppdu_error;
  logic             lane_map_valid;
  logic [2:0]       lane_map_lane;
  logic [2:0]       lane_map_slot;

  length_report u_length_report (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .report_valid        (report_valid),
    .report_tag          (report_tag),
    .report_last         (report_last),
    .report_slot         (report_slot),
    .report_lane         (report_lane),
    .report_psdu_length  (report_psdu_length),
    .report_eof_pad      (report_eof_pad),
    .report_mpdu_count   (report_mpdu_count),
    .report_error        (report_error),
    .report_eof_single   (report_eof_single),
    .report_nsym         (report_nsym),
    .report_ainit        (report_ainit),
    .phy_len_valid       (phy_len_valid_q),
    .phy_len_tag         (phy_len_tag),
    .phy_len_last        (phy_len_last),
    .phy_len_slot        (phy_len_slot),
    .phy_len_lane        (phy_len_lane),
    .phy_len_psdu_length (phy_len_psdu_length),
    .phy_len_eof_pad     (phy_len_eof_pad),
    .phy_len_mpdu_count  (phy_len_mpdu_count),
    .phy_len_error       (phy_len_error),
    .phy_len_nsym        (phy_len_nsym),
    .phy_len_ainit       (phy_len_ainit),
    .ppdu_valid          (ppdu_valid),
    .ppdu_mpdu_count     (ppdu_mpdu_count),
    .ppdu_psdu_length    (ppdu_psdu_length),
    .ppdu_eof_single     (ppdu_eof_single),
    .ppdu_error          (ppdu_error),
    .lane_map_valid      (lane_map_valid),
    .lane_map_lane       (lane_map_lane),
    .lane_map_slot       (lane_map_slot)
  );

  // DMA intake
  logic [7:0][1:0] fill_count;
  logic [7:0]      beat_valid;
  logic [7:0]      beat_fault;
  logic [127:0]    beat_data;
  logic [3:0]      beat_bytes;
  logic            beat_last;
  logic [7:0]      intake_fault;

  dma_intake u_dma_intake (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mac_dma_valid (mac_dma_valid),
    .mac_dma_ready (mac_dma_ready_q),
    .mac_dma_user  (mac_dma_user),
    .mac_dma_data  (mac_dma_data),
    .mac_dma_bytes (mac_dma_bytes),
    .mac_dma_last  (mac_dma_last),
    .slot_error    (slot_error),
    .flush_pending (flush_pending),
    .flush         (flush),
    .fill_count    (fill_count),
    .beat_valid    (beat_valid),
    .beat_fault    (beat_fault),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_last     (beat_last),
    .intake_fault  (intake_fault)
  );

  // User slots
  logic [7:0]       stream_valid;
  logic [7:0][63:0] stream_data;
  logic [7:0]       stream_last;
  logic [7:0]       stream_empty;
  logic [7:0]       stream_ready;

  for (genvar u = 0; u < 8; u++) begin : g_slot
    fit_window #(
      .FIT_DEPTH (FIT_DEPTH)
    ) u_fit_window (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .flush            (flush[u]),
      .append           (append[u]),
      .append_words     (desc_words),
      .window_count     (window_count[u]),
      .queue_full       (queue_full[u]),
      .pick_advance     (pick_advance),
      .pick_valid       (pick_valid[u]),
      .pick_capacity    (pick_capacity),
      .pick_ampdu_exp   (pick_ampdu_exp),
      .pick_tail        (pick_tail),
      .pick_limit       (pick_limit),
      .committed_count  (queue_committed[u]),
      .result_count     (result_count[u]),
      .result_sum       (result_sum[u]),
      .result_next_sum  (result_next_sum[u]),
      .result_next_fits (result_next_fits[u]),
      .commit_fire      (commit_fire[u]),
      .commit_keep      (commit_keep)
    );

    packer u_packer (
      .clk              (clk_core),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .flush            (flush[u]),
      .beat_valid       (beat_valid[u]),
      .beat_fault       (beat_fault[u]),
      .beat_data        (beat_data),
      .beat_bytes       (beat_bytes),
      .beat_last        (beat_last),
      .fill_count       (fill_count[u]),
      .intake_fault     (intake_fault[u]),
      .subframe_valid   (subframe_valid[u]),
      .subframe_length  (subframe_length[u]),
      .subframe_ready   (subframe_ready[u]),
      .list_count       (list_count[u]),
      .ppdu_valid       (ppdu_valid[u]),
      .ppdu_mpdu_count  (ppdu_mpdu_count[u]),
      .ppdu_psdu_length (ppdu_psdu_length[u]),
      .ppdu_eof_single  (ppdu_eof_single[u]),
      .ppdu_error       (ppdu_error[u]),
      .data_fault       (data_fault[u]),
      .ppdu_done        (),
      .stream_valid     (stream_valid[u]),
      .stream_data      (stream_data[u]),
      .stream_last      (stream_last[u]),
      .stream_empty     (stream_empty[u]),
      .stream_ready     (stream_ready[u])
    );
  end

  // Lane crossbar
  lane_crossbar u_lane_crossbar (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_map_valid (lane_map_valid),
    .lane_map_lane  (lane_map_lane),
    .lane_map_slot  (lane_map_slot),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .stream_last    (stream_last),
    .stream_empty   (stream_empty),
    .stream_ready   (stream_ready),
    .phy_lane_valid (phy_lane_valid_q),
    .phy_lane_ready (phy_lane_ready),
    .phy_lane_data  (phy_lane_data),
    .phy_lane_last  (phy_lane_last),
    .lane_done      (lane_done),
    .slot_done      (slot_done)
  );

  // Port handshakes, gated so that no transfer completes at the first edge after a reset asserts
  assign mac_req_ready = mac_req_ready_q & rst_n;
  assign mac_dma_ready = mac_dma_ready_q & {8{rst_n}};
  assign phy_lane_valid = phy_lane_valid_q & {8{rst_n}};
  assign phy_len_valid = phy_len_valid_q & rst_n;
  assign reg_ack = reg_ack_q & rst_reg_sync_n;

endmodule
