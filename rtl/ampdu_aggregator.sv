// A-MPDU aggregation engine, top level.
// Joins the control path, the eight packer slots, the lane crossbar and the register file, and
// gates the port handshakes with the asynchronously asserted reset of their domain.
module ampdu_aggregator #(
  parameter int FIT_DEPTH = 16,
  localparam int SCAN_CHAINS = 64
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

  // Port handshakes, gated so that no transfer completes at the first edge after a reset asserts
  logic       mac_req_ready_q;
  logic [7:0] mac_dma_ready_q;
  logic [7:0] phy_lane_valid_q;
  logic       phy_len_valid_q;

  assign mac_req_ready = mac_req_ready_q & rst_n;
  assign mac_dma_ready = mac_dma_ready_q & {8{rst_n}};
  assign phy_lane_valid = phy_lane_valid_q & {8{rst_n}};
  assign phy_len_valid = phy_len_valid_q & rst_n;
  assign reg_ack = reg_ack_q & rst_reg_sync_n;

endmodule
