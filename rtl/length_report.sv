// Length report registers, with the PPDU entry for the packer and the lane map entry for the crossbar of each beat
module length_report (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             report_valid,
  input  logic [7:0]       report_tag,
  input  logic             report_last,
  input  logic [2:0]       report_slot,
  input  logic [2:0]       report_lane,
  input  logic [23:0]      report_psdu_length,
  input  logic [23:0]      report_eof_pad,
  input  logic [4:0]       report_mpdu_count,
  input  logic             report_error,
  input  logic             report_eof_single,
  input  logic [8:0]       report_nsym,
  input  logic [2:0]       report_ainit,

  output logic             phy_len_valid,
  output logic [7:0]       phy_len_tag,
  output logic             phy_len_last,
  output logic [2:0]       phy_len_slot,
  output logic [2:0]       phy_len_lane,
  output logic [23:0]      phy_len_psdu_length,
  output logic [23:0]      phy_len_eof_pad,
  output logic [4:0]       phy_len_mpdu_count,
  output logic             phy_len_error,
  output logic [8:0]       phy_len_nsym,
  output logic [2:0]       phy_len_ainit,

  output logic [7:0]       ppdu_valid,
  output logic [7:0][4:0]  ppdu_mpdu_count,
  output logic [7:0][23:0] ppdu_psdu_length,
  output logic [7:0]       ppdu_eof_single,
  output logic [7:0]       ppdu_error,

  output logic             lane_map_valid,
  output logic [2:0]       lane_map_lane,
  output logic [2:0]       lane_map_slot
);

  logic eof_single;

  // The two flags of a beat are reset too, so that no control output of the port is unknown after a reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phy_len_valid <= 1'b0;
      phy_len_last <= 1'b0;
      phy_len_error <= 1'b0;
      ppdu_valid <= '0;
    end else begin
      phy_len_valid <= report_valid;
      ppdu_valid <= report_valid ? (8'd1 << report_slot) : 8'd0;
      if (report_valid) begin
        phy_len_last <= report_last;
        phy_len_error <= report_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report_valid) begin
      phy_len_tag <= report_tag;
      phy_len_slot <= report_slot;
      phy_len_lane <= report_lane;
      phy_len_psdu_length <= report_psdu_length;
      phy_len_eof_pad <= report_eof_pad;
      phy_len_mpdu_count <= report_mpdu_count;
      phy_len_nsym <= report_nsym;
      phy_len_ainit <= report_ainit;
      eof_single <= report_eof_single;
    end
  end

  // The packers and the crossbar read the shared beat registers
  assign ppdu_mpdu_count = {8{phy_len_mpdu_count}};
  assign ppdu_psdu_length = {8{phy_len_psdu_length}};
  assign ppdu_eof_single = {8{eof_single}};
  assign ppdu_error = {8{phy_len_error}};
  assign lane_map_valid = phy_len_valid;
  assign lane_map_lane = phy_len_lane;
  assign lane_map_slot = phy_len_slot;

endmodule
