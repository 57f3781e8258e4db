// RGB to YCoCg-R colour conversion in two register stages
module pe_csc (
  input  logic        clk,
  input  logic [29:0] rgb,
  output logic [31:0] ycocg
);

  // stage 1: co and t
  logic signed [11:0] co;
  logic signed [11:0] t;
  logic signed [11:0] co_q;
  logic signed [11:0] t_q;
  logic        [9:0]  green_q;

  always_comb begin
    co = $signed({2'b00, rgb[29:20]}) - $signed({2'b00, rgb[9:0]});
    t = $signed({2'b00, rgb[9:0]}) + (co >>> 1);
  end

  always_ff @(posedge clk) begin
    co_q <= co;
    t_q <= t;
    green_q <= rgb[19:10];
  end

  // stage 2: cg and y, chroma offset by 1024
  logic signed [11:0] cg;
  logic signed [11:0] luma;
  logic        [10:0] co_out;
  logic        [10:0] cg_out;

  always_comb begin
    cg = $signed({2'b00, green_q}) - t_q;
    luma = t_q + (cg >>> 1);
    co_out = 11'(co_q + 12'sd1024);
    cg_out = 11'(cg + 12'sd1024);
  end

  always_ff @(posedge clk) begin
    ycocg <= {luma[9:0], co_out, cg_out};
  end

endmodule
