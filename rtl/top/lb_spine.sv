// One register stage of a port's line-buffer buses, in both directions
module lb_spine (
  input  logic        clk,
  input  logic        rst_n,

  // requests, port to line buffer
  input  logic        port_rd_valid,
  input  logic        port_rd_slice,
  input  logic [9:0]  port_rd_addr,
  input  logic        port_wr_valid,
  input  logic        port_wr_slice,
  input  logic [9:0]  port_wr_addr,
  input  logic [31:0] port_wr_data,
  output logic        lb_rd_valid,
  output logic        lb_rd_slice,
  output logic [9:0]  lb_rd_addr,
  output logic        lb_wr_valid,
  output logic        lb_wr_slice,
  output logic [9:0]  lb_wr_addr,
  output logic [31:0] lb_wr_data,

  // read data, line buffer to port
  input  logic [31:0] lb_rd_data,
  output logic [31:0] port_rd_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_rd_valid <= 1'b0;
      lb_wr_valid <= 1'b0;
    end else begin
      lb_rd_valid <= port_rd_valid;
      lb_wr_valid <= port_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    lb_rd_slice <= port_rd_slice;
    lb_rd_addr <= port_rd_addr;
    lb_wr_slice <= port_wr_slice;
    lb_wr_addr <= port_wr_addr;
    lb_wr_data <= port_wr_data;
    port_rd_data <= lb_rd_data;
  end

endmodule
