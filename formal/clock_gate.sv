// Clock gate for the proof, a plain AND of the clock and the enable
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk & (enable | test_enable);

endmodule
