// Binary count carried into another clock domain as Gray code
module pe_stream_ptr_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray_n;
  logic [WIDTH-1:0] dst_gray;
  logic [WIDTH-1:0] dst_binary;
  logic [WIDTH-1:0] dst_count_n;

  // src_count moves by at most one a cycle, so one Gray bit changes at a time
  // Both registers are stored inverted, because the kit's scan flops have only an inverted
  // output, so the synchronizer and the readers take the flop outputs with no inverter.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_gray_n <= '1;
    end else begin
      src_gray_n <= ~(src_count ^ (src_count >> 1));
    end
  end

  sync_bit #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk (dst_clk),
    .d   (~src_gray_n),
    .q   (dst_gray)
  );

  // Gray to binary
  always_comb begin
    dst_binary[WIDTH-1] = dst_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      dst_binary[i] = dst_binary[i+1] ^ dst_gray[i];
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_count_n <= '1;
    end else begin
      dst_count_n <= ~dst_binary;
    end
  end

  assign dst_count = ~dst_count_n;

endmodule
