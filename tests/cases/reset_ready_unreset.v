// mac_req_ready from a toggle register that no reset reaches, and every other control output tied low
module ampdu_aggregator (clk_core, rst_core_n, clk_reg, rst_reg_n, mac_req_valid, mac_req_ready, mac_dma_ready,
  phy_lane_valid, phy_lane_last, phy_len_valid, phy_len_last, phy_len_error, reg_ack);
  input clk_core;
  input rst_core_n;
  input clk_reg;
  input rst_reg_n;
  input mac_req_valid;
  output mac_req_ready;
  output [7:0] mac_dma_ready;
  output [7:0] phy_lane_valid;
  output [7:0] phy_lane_last;
  output phy_len_valid;
  output phy_len_last;
  output phy_len_error;
  output reg_ack;
  wire low;
  wire ready_n;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk_core), .D(ready_n), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_out (.A(ready_n), .Y(mac_req_ready));

  assign mac_dma_ready = {8{low}};
  assign phy_lane_valid = {8{low}};
  assign phy_lane_last = {8{low}};
  assign phy_len_valid = low;
  assign phy_len_last = low;
  assign phy_len_error = low;
  assign reg_ack = low;
endmodule
