// Pixel FIFO storage, 64 words of 62 bits, written on one clock and read on another
module fifo_mem (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [61:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [61:0] rd_data
);

  logic [63:0] macro_rdata;

  fakeregfile_64x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  ({2'b00, wr_data}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata)
  );

  assign rd_data = macro_rdata[61:0];

endmodule
