// 256x32 single-port SRAM with held read data
module sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic        read_done;
  logic [31:0] held_rdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // The macro drives X after a cycle without an access, so the last read word is kept here
  always_ff @(posedge clk) begin
    read_done <= ce && !we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      held_rdata <= macro_rdata;
    end
  end

  assign rdata = read_done ? macro_rdata : held_rdata;

endmodule
