// Quantization, reconstruction and unit sizes of one prediction path (MMAP or block) of both slices.
// Each pixel is quantized one cycle after its prediction and reconstructed the cycle after; the
// dequantized residual is also an output because MMAP feeds it to the next pixel's prediction.
// The larger size of pixels 0 and 1 is known at T+4, the unit-size constants are prepared at T+5,
// and the size of pixel 2 turns into unit sizes at X0 with a few small comparisons.
module pe_code_path
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                 clk,

  input  logic [SCHED_LEN-1:0] sched,

  // QP of each slice, predicted size and maximum size at the unit stage (T+5)
  input  logic [4:0]           qp_a,
  input  logic [4:0]           qp_b,
  input  logic [11:0]          unit_ps,
  input  logic [11:0]          unit_n,

  // prediction, |e| + bias and sign, valid at the quantization stage
  input  logic [32:0]          prediction,
  input  logic [35:0]          magnitude,
  input  logic [2:0]           negative,

  // dequantized residual, valid the cycle after quantization
  output logic [38:0]          residual,

  // unit sizes at X0, and their sum at X1
  output logic [17:0]          units,
  output logic [7:0]           unit_sum,

  // at X2: reconstruction, levels, midpoint choice and coded size of the group
  output logic [95:0]          group_recon,
  output logic [98:0]          group_levels,
  output logic [2:0]           group_mpp,
  output logic [11:0]          group_cs
);

  localparam int K_L2 = TOFF + 1;
  localparam int K_UNIT = TOFF + 5;

  function automatic logic [3:0] qlevel(input logic [4:0] qp, input int c);
    logic [4:0] chroma;
    chroma = (qp + 5'd1) >> 1;
    if (c == 0) begin
      qlevel = qp[4:1];
    end else if (chroma > 5'd10) begin
      qlevel = 4'd10;
    end else begin
      qlevel = chroma[3:0];
    end
  endfunction

  function automatic logic [10:0] maxval(input int c);
    maxval = (c == 0) ? 11'd1023 : 11'd2047;
  endfunction

  function automatic logic [3:0] bit_length(input logic [11:0] v);
    bit_length = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (v[i]) begin
        bit_length = 4'(i + 1);
      end
    end
  endfunction

  // bits of a signed level given as sign and magnitude
  function automatic logic [3:0] level_bits(input logic [11:0] m, input logic neg);
    logic [11:0] v;
    v = neg ? (m - 12'd1) : m;
    level_bits = (m == 12'd0) ? 4'd0 : (bit_length(v) + 4'd1);
  endfunction

  // quantization: T+1, T+3, T+5
  logic       l2_slice;
  logic [4:0] l2_qp;

  assign l2_slice = sched[K_L2 + 1] | sched[K_L2 + 3] | sched[K_L2 + 5];
  assign l2_qp = l2_slice ? qp_b : qp_a;

  logic [11:0] level_mag [3];
  logic        level_neg [3];
  logic [3:0]  level_size [3];
  logic [10:0] l3_pred [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [3:0]  ql;
      logic [11:0] t;
      logic [11:0] kept;
      logic [11:0] m;
      logic        neg;
      ql = qlevel(l2_qp, c);
      t = magnitude[12*c +: 12];
      neg = negative[c];
      kept = t & ~((12'd1 << ql) - 12'd1);
      m = t >> ql;
      residual[13*c +: 13] <= neg ? 13'(-{1'b0, kept}) : {1'b0, kept};
      level_mag[c] <= m;
      level_neg[c] <= neg && (m != 12'd0);
      level_size[c] <= level_bits(m, neg);
      l3_pred[c] <= prediction[11*c +: 11];
    end
  end

  // reconstruction: T+2, T+4, T+6 (slice B one cycle later)
  logic [31:0] recon_value;
  logic [29:0] level_value;

  always_comb begin
    recon_value = '0;
    level_value = '0;
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] sum;
      logic [10:0]        value;
      sum = $signed({3'b000, l3_pred[c]}) + $signed({residual[13*c + 12], residual[13*c +: 13]});
      if (sum < 0) begin
        value = 11'd0;
      end else if (sum > $signed({3'b000, maxval(c)})) begin
        value = maxval(c);
      end else begin
        value = sum[10:0];
      end
      level_value[10*c +: 10] = level_neg[c] ? 10'(-level_mag[c]) : level_mag[c][9:0];
      case (c)
        0: recon_value[31:22] = value[9:0];
        1: recon_value[21:11] = value;
        default: recon_value[10:0] = value;
      endcase
    end
  end

  // A path's levels reach the record only for components that do not fall back to midpoint
  // prediction, and then every level of the component is shorter than n <= 11 bits, so 10 bits
  // of each level are kept and sign-extended at X2.
  //
  // Both slices' pixels pass down one delay line with no enable. Pixel k of a group is made
  // 6 - 2k cycles before its slice's X2, so X2 finds it at tap 5 - 2k whichever slice it is.
  logic [31:0] recon_line [6];
  logic [29:0] level_line [6];

  always_ff @(posedge clk) begin
    recon_line[0] <= recon_value;
    level_line[0] <= level_value;
    for (int i = 1; i < 6; i++) begin
      recon_line[i] <= recon_line[i - 1];
      level_line[i] <= level_line[i - 1];
    end
  end

  // larger size of pixels 0 and 1, formed at T+4
  logic [3:0] size_delay [2][3];
  logic [3:0] size_01 [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      size_delay[0][c] <= level_size[c];
      size_delay[1][c] <= size_delay[0][c];
      size_01[c] <= (level_size[c] > size_delay[1][c]) ? level_size[c] : size_delay[1][c];
    end
  end

  // unit-size constants at T+5
  logic [3:0] c_s01 [3];
  logic [3:0] c_ps [3];
  logic [3:0] c_n [3];
  logic [5:0] c_u_low [3];
  logic       c_mpp_low [3];
  logic [3:0] c_cs_low [3];
  logic [5:0] c_u_mpp [3];
  logic [5:0] c_u_ps [3];
  logic [5:0] c_u_step [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [3:0] n;
      logic [3:0] ps;
      logic [3:0] s;
      logic [3:0] cs;
      n = unit_n[4*c +: 4];
      ps = unit_ps[4*c +: 4];
      s = size_01[c];
      cs = (s > ps) ? s : ps;
      c_s01[c] <= s;
      c_ps[c] <= ps;
      c_n[c] <= n;
      c_mpp_low[c] <= s >= n;
      c_cs_low[c] <= (s >= n) ? n : cs;
      c_u_low[c] <= (s >= n) ? (6'({n, 2'b00}) - 6'(ps)) : (6'({cs, 2'b00}) - 6'(ps) + 6'd1);
      c_u_mpp[c] <= 6'({n, 2'b00}) - 6'(ps);
      c_u_ps[c] <= 6'({ps, 2'b00}) - 6'(ps) + 6'd1;
      c_u_step[c] <= 6'd1 - 6'(ps);
    end
  end

  // X0: unit sizes from the size of pixel 2
  logic [5:0] unit_c [3];
  logic       mpp_c [3];
  logic [3:0] cs_c [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [3:0] b;
      b = level_size[c];
      if (b <= c_s01[c]) begin
        unit_c[c] = c_u_low[c];
        mpp_c[c] = c_mpp_low[c];
        cs_c[c] = c_cs_low[c];
      end else if (b >= c_n[c]) begin
        unit_c[c] = c_u_mpp[c];
        mpp_c[c] = 1'b1;
        cs_c[c] = c_n[c];
      end else if (b <= c_ps[c]) begin
        unit_c[c] = c_u_ps[c];
        mpp_c[c] = 1'b0;
        cs_c[c] = c_ps[c];
      end else begin
        unit_c[c] = 6'({b, 2'b00}) + c_u_step[c];
        mpp_c[c] = 1'b0;
        cs_c[c] = b;
      end
    end
  end

  assign units = {unit_c[2], unit_c[1], unit_c[0]};

  // carried from X0 to X2
  logic [2:0] mpp_x1;
  logic [11:0] cs_x1;

  always_ff @(posedge clk) begin
    unit_sum <= 8'(unit_c[0]) + 8'(unit_c[1]) + 8'(unit_c[2]);
    mpp_x1 <= {mpp_c[2], mpp_c[1], mpp_c[0]};
    cs_x1 <= {cs_c[2], cs_c[1], cs_c[0]};
    group_mpp <= mpp_x1;
    group_cs <= cs_x1;
  end

  // X2: the group's reconstruction and levels of this path
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      group_recon[32*k +: 32] = recon_line[5 - 2*k];
      for (int c = 0; c < 3; c++) begin
        group_levels[(3*c + k)*11 +: 11] = 11'($signed(level_line[5 - 2*k][10*c +: 10]));
      end
    end
  end

endmodule
