// Two chains, where the middle flop of chain 0 has its SE tied low and so captures D while shifting
module ampdu_aggregator (clk_core, rst_core_n, clk_reg, rst_reg_n, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_reg;
  input rst_reg_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low;
  wire gated_clock;
  wire core_0, core_1, core_2;
  wire register_0, register_1;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  SDFHx1_ASAP7_75t_L core_flop_0 (.CLK(clk_core), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(core_0));
  SDFHx1_ASAP7_75t_L core_flop_1 (.CLK(clk_core), .D(core_2), .SE(low), .SI(core_0), .QN(core_1));
  SDFHx1_ASAP7_75t_L core_flop_2 (.CLK(clk_core), .D(core_1), .SE(scan_en), .SI(core_1), .QN(core_2));
  BUFx2_ASAP7_75t_L core_exit (.A(core_2), .Y(scan_out[0]));

  ICGx1_ASAP7_75t_R register_gate (.CLK(clk_reg), .ENA(low), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_L register_flop_0 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(register_0));
  SDFHx1_ASAP7_75t_L register_flop_1 (.CLK(gated_clock), .D(low), .SE(scan_en), .SI(register_0), .QN(register_1));
  BUFx2_ASAP7_75t_L register_exit (.A(register_1), .Y(scan_out[1]));
endmodule
