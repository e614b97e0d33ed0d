// Two-flop synchronizer
module sync_cell (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Only the first flop takes the reset, so nothing sits between the two. A synchronized
  // reset lasts at least two edges, which clears both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= 1'b0;
    end else begin
      meta <= d;
    end
  end

  always_ff @(posedge clk) begin
    q <= meta;
  end

endmodule
