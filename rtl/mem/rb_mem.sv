// Rate buffer storage, 128 mux words of 48 bits, written on clk_core and read on tx_clk
module rb_mem (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [47:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [47:0] rd_data
);

  logic [63:0] macro_rdata;

  // the upper 16 bits are never written
  fakeregfile_128x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  ({16'h0000, wr_data}),
    .wmask_in  ({16'h0000, {48{1'b1}}}),
    .rclk      (rd_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata)
  );

  assign rd_data = macro_rdata[47:0];

endmodule
