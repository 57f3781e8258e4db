// Quantization, reconstruction, midpoint prediction and coded sizes of both slices.
// Every pixel is quantized one cycle after its prediction and reconstructed the cycle after;
// the dequantized residual goes straight back to the next pixel's prediction. Midpoint
// prediction runs beside it on the original pixels. The size of pixel 2 is known at X0, where
// the unit sizes are formed from constants prepared from pixels 0 and 1. At X2 the group's
// reconstruction is chosen from the prediction, midpoint and history paths.
module pe_quant
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [SCHED_LEN-1:0] sched,

  // group position
  input  logic                 line_first_t1,
  input  logic                 line_last_x2,

  // QP of each slice
  input  logic [4:0]           qp_a,
  input  logic [4:0]           qp_b,

  // from prediction, valid at the quantization stage
  input  logic [32:0]          prediction,
  input  logic [35:0]          magnitude,
  input  logic [2:0]           negative,
  input  logic [31:0]          a_used,

  // original pixel for midpoint prediction (T+1, T+3, T+5)
  input  logic [31:0]          orig_midpoint,

  // dequantized residual to prediction
  output logic [38:0]          residual,

  // unit sizes at X0 and the group's flag bits
  input  logic [1:0]           flag_bits,
  output logic [17:0]          units,
  output logic [7:0]           p_bits,

  // decision at X2 and history entries of the group
  input  logic                 ich,
  input  logic [95:0]          ich_pixels,

  // group result at X2
  output logic [95:0]          recon,
  output logic [98:0]          group_q,
  output logic [11:0]          group_ps,
  output logic [11:0]          group_cs,
  output logic [11:0]          group_n
);

  localparam int K_L2 = TOFF + 1;
  localparam int K_S01 = TOFF + 4;
  localparam int K_UNIT = TOFF + 5;
  localparam int K_X0 = TOFF + 6;
  localparam int K_X2 = TOFF + 8;

  function automatic logic [10:0] component(input logic [31:0] pixel, input int c);
    case (c)
      0: component = {1'b0, pixel[31:22]};
      1: component = pixel[21:11];
      default: component = pixel[10:0];
    endcase
  endfunction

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

  function automatic logic [3:0] depth(input int c);
    depth = (c == 0) ? 4'd10 : 4'd11;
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

  function automatic logic act(input logic [SCHED_LEN-1:0] s, input int k);
    act = s[k] | s[k+1];
  endfunction

  // quantization stage: T+1, T+3, T+5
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

  // reconstruction stage: T+2, T+4, T+6
  logic       l3_slice;
  logic [1:0] l3_pixel;

  assign l3_slice = sched[K_L2 + 2] | sched[K_L2 + 4] | sched[K_L2 + 6];

  always_comb begin
    l3_pixel = 2'd0;
    if (act(sched, K_L2 + 3)) begin
      l3_pixel = 2'd1;
    end else if (act(sched, K_L2 + 5)) begin
      l3_pixel = 2'd2;
    end
  end

  logic [31:0] recon_p [2][3];
  logic [32:0] level_p [2][3];

  always_ff @(posedge clk) begin
    if (act(sched, K_L2 + 1) || act(sched, K_L2 + 3) || act(sched, K_L2 + 5)) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [13:0] sum;
        logic [10:0]        value;
        logic [10:0]        q;
        sum = $signed({3'b000, l3_pred[c]}) + $signed({residual[13*c + 12], residual[13*c +: 13]});
        if (sum < 0) begin
          value = 11'd0;
        end else if (sum > $signed({3'b000, maxval(c)})) begin
          value = maxval(c);
        end else begin
          value = sum[10:0];
        end
        q = level_neg[c] ? 11'(-level_mag[c]) : level_mag[c][10:0];
        level_p[l3_slice][l3_pixel][11*c +: 11] <= q;
        case (c)
          0: recon_p[l3_slice][l3_pixel][31:22] <= value[9:0];
          1: recon_p[l3_slice][l3_pixel][21:11] <= value;
          default: recon_p[l3_slice][l3_pixel][10:0] <= value;
        endcase
      end
    end
  end

  // sizes of pixels 0 and 1: the larger one, formed at T+4
  logic [3:0] size_delay [2][3];
  logic [3:0] size_01 [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      size_delay[0][c] <= level_size[c];
      size_delay[1][c] <= size_delay[0][c];
      size_01[c] <= (level_size[c] > size_delay[1][c]) ? level_size[c] : size_delay[1][c];
    end
  end

  // predicted size at T+1 from the last prediction-mode group of the line
  logic       t1_slice;
  logic [4:0] t1_qp;
  logic [3:0] prev_size [2][3];
  logic [3:0] prev_ql [2][3];
  logic [3:0] ps_reg [2][3];

  assign t1_slice = sched[K_L2 + 1];
  assign t1_qp = t1_slice ? qp_b : qp_a;

  always_ff @(posedge clk) begin
    if (act(sched, K_L2)) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [5:0] guess;
        logic [3:0]        ql;
        logic [3:0]        n;
        ql = qlevel(t1_qp, c);
        n = depth(c) - ql;
        guess = $signed({2'b00, prev_size[t1_slice][c]}) + $signed({2'b00, prev_ql[t1_slice][c]})
              - $signed({2'b00, ql});
        if (line_first_t1 || guess < 0) begin
          ps_reg[t1_slice][c] <= 4'd0;
        end else if (guess > $signed({2'b00, n - 4'd1})) begin
          ps_reg[t1_slice][c] <= n - 4'd1;
        end else begin
          ps_reg[t1_slice][c] <= guess[3:0];
        end
      end
    end
  end

  // unit-size constants at T+5 from the size of pixels 0 and 1
  logic       unit_slice;
  logic [4:0] unit_qp;

  assign unit_slice = sched[K_UNIT + 1];
  assign unit_qp = unit_slice ? qp_b : qp_a;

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
      n = depth(c) - qlevel(unit_qp, c);
      ps = ps_reg[unit_slice][c];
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

  // sizes carried from X0 to X2
  logic [7:0] p_bits_x1;
  logic       mpp_x1 [3];
  logic       mpp_x2 [3];
  logic [3:0] cs_x1 [3];
  logic [3:0] cs_x2 [3];
  logic [3:0] ps_x1 [3];
  logic [3:0] ps_x2 [3];
  logic [3:0] n_x1 [3];
  logic [3:0] n_x2 [3];

  always_ff @(posedge clk) begin
    p_bits_x1 <= 8'(flag_bits) + 8'(unit_c[0]) + 8'(unit_c[1]) + 8'(unit_c[2]);
    for (int c = 0; c < 3; c++) begin
      mpp_x1[c] <= mpp_c[c];
      mpp_x2[c] <= mpp_x1[c];
      cs_x1[c] <= cs_c[c];
      cs_x2[c] <= cs_x1[c];
      ps_x1[c] <= c_ps[c];
      ps_x2[c] <= ps_x1[c];
      n_x1[c] <= c_n[c];
      n_x2[c] <= n_x1[c];
    end
  end

  assign p_bits = p_bits_x1;

  // midpoint prediction: stage 1 at T+1, T+3, T+5
  logic       mp1_slice;
  logic [4:0] mp1_qp;
  logic [31:0] a_mid [2];

  assign mp1_slice = l2_slice;
  assign mp1_qp = l2_qp;

  always_ff @(posedge clk) begin
    if (act(sched, K_L2)) begin
      a_mid[t1_slice] <= a_used;
    end
  end

  logic [10:0] mp_mid [3];
  logic [11:0] mp_t [3];
  logic        mp_neg [3];
  logic [3:0]  mp_ql [3];
  logic [3:0]  mp_n [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [3:0]         ql;
      logic [10:0]        mid;
      logic [10:0]        mask;
      logic signed [13:0] e;
      logic [11:0]        bias;
      ql = qlevel(mp1_qp, c);
      mask = (11'd1 << ql) - 11'd1;
      mid = (11'd1 << (depth(c) - 4'd1)) | (component(act(sched, K_L2) ? a_used : a_mid[mp1_slice], c) & mask);
      e = $signed({3'b000, component(orig_midpoint, c)}) - $signed({3'b000, mid});
      bias = {2'b00, mask[10:1]};
      mp_mid[c] <= mid;
      mp_neg[c] <= e < 0;
      mp_t[c] <= (e < 0) ? (12'(-e) + bias) : (12'(e) + bias);
      mp_ql[c] <= ql;
      mp_n[c] <= depth(c) - ql;
    end
  end

  // stage 2: level, clamped to n bits
  logic signed [11:0] mp_level [3];
  logic [10:0]        mp_mid2 [3];
  logic [3:0]         mp_ql2 [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic [11:0]        m;
      logic signed [12:0] q;
      logic signed [12:0] low;
      logic signed [12:0] high;
      m = mp_t[c] >> mp_ql[c];
      q = mp_neg[c] ? -$signed({1'b0, m}) : $signed({1'b0, m});
      high = $signed(13'((13'd1 << (mp_n[c] - 4'd1)) - 13'd1));
      low = -$signed(13'(13'd1 << (mp_n[c] - 4'd1)));
      if (q < low) begin
        q = low;
      end else if (q > high) begin
        q = high;
      end
      mp_level[c] <= q[11:0];
      mp_mid2[c] <= mp_mid[c];
      mp_ql2[c] <= mp_ql[c];
    end
  end

  // stage 3: reconstruction at T+3, T+5, T+7
  logic       mp3_slice;
  logic [1:0] mp3_pixel;

  assign mp3_slice = sched[K_L2 + 3] | sched[K_L2 + 5] | sched[K_L2 + 7];

  always_comb begin
    mp3_pixel = 2'd0;
    if (act(sched, K_L2 + 4)) begin
      mp3_pixel = 2'd1;
    end else if (act(sched, K_L2 + 6)) begin
      mp3_pixel = 2'd2;
    end
  end

  logic [31:0] recon_m [2][3];
  logic [32:0] level_m [2][3];

  always_ff @(posedge clk) begin
    if (act(sched, K_L2 + 2) || act(sched, K_L2 + 4) || act(sched, K_L2 + 6)) begin
      for (int c = 0; c < 3; c++) begin
        logic signed [14:0] sum;
        logic [10:0]        value;
        sum = $signed({4'b0000, mp_mid2[c]}) + ($signed({{3{mp_level[c][11]}}, mp_level[c]}) <<< mp_ql2[c]);
        if (sum < 0) begin
          value = 11'd0;
        end else if (sum > $signed({4'b0000, maxval(c)})) begin
          value = maxval(c);
        end else begin
          value = sum[10:0];
        end
        level_m[mp3_slice][mp3_pixel][11*c +: 11] <= mp_level[c][10:0];
        case (c)
          0: recon_m[mp3_slice][mp3_pixel][31:22] <= value[9:0];
          1: recon_m[mp3_slice][mp3_pixel][21:11] <= value;
          default: recon_m[mp3_slice][mp3_pixel][10:0] <= value;
        endcase
      end
    end
  end

  // X2: the group's reconstruction and levels
  logic       x2_slice;
  logic [4:0] x2_qp;

  assign x2_slice = sched[K_X2 + 1];
  assign x2_qp = x2_slice ? qp_b : qp_a;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 3; c++) begin
        logic [10:0] value;
        if (ich) begin
          value = component(ich_pixels[32*k +: 32], c);
        end else if (mpp_x2[c]) begin
          value = component(recon_m[x2_slice][k], c);
        end else begin
          value = component(recon_p[x2_slice][k], c);
        end
        case (c)
          0: recon[32*k + 22 +: 10] = value[9:0];
          1: recon[32*k + 11 +: 11] = value;
          default: recon[32*k +: 11] = value;
        endcase
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int k = 0; k < 3; k++) begin
        group_q[(3*c + k)*11 +: 11] = mpp_x2[c] ? level_m[x2_slice][k][11*c +: 11]
                                                : level_p[x2_slice][k][11*c +: 11];
      end
      group_ps[4*c +: 4] = ps_x2[c];
      group_cs[4*c +: 4] = cs_x2[c];
      group_n[4*c +: 4] = n_x2[c];
    end
  end

  // last prediction-mode group of the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 3; c++) begin
          prev_size[s][c] <= 4'd0;
          prev_ql[s][c] <= 4'd0;
        end
      end
    end else if (act(sched, K_X2)) begin
      for (int c = 0; c < 3; c++) begin
        if (line_last_x2) begin
          prev_size[x2_slice][c] <= 4'd0;
          prev_ql[x2_slice][c] <= 4'd0;
        end else if (!ich) begin
          prev_size[x2_slice][c] <= cs_x2[c];
          prev_ql[x2_slice][c] <= qlevel(x2_qp, c);
        end
      end
    end
  end

endmodule
