// Quantization and reconstruction of both slices on the MMAP and block paths, midpoint
// prediction, predicted sizes and the group's result. Both prediction paths run through the
// same quantization stages side by side; midpoint prediction depends only on the original
// pixels and the group's left value, so one unit serves both. At X2 the group's reconstruction
// and levels are chosen by the decision: history, block or MMAP, and midpoint per component.
module pe_quant
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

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
  input  logic [32:0]          bp_prediction,
  input  logic [35:0]          bp_magnitude,
  input  logic [2:0]           bp_negative,
  input  logic [31:0]          a_used,

  // original pixel for midpoint prediction (T+1, T+3, T+5)
  input  logic [31:0]          orig_midpoint,

  // dequantized residual to prediction
  output logic [38:0]          residual,

  // unit sizes of both paths at X0, their sums at X1
  output logic [17:0]          units,
  output logic [17:0]          bp_units,
  output logic [7:0]           unit_sum,
  output logic [7:0]           bp_unit_sum,

  // decision at X2 and history entries of the group
  input  logic                 ich,
  input  logic                 bp,
  input  logic [95:0]          ich_pixels,

  // group result at X2
  output logic [95:0]          recon,
  output logic [98:0]          group_q,
  output logic [11:0]          group_ps,
  output logic [11:0]          group_cs,
  output logic [11:0]          group_n
);

  localparam int K_L2 = TOFF + 1;
  localparam int K_UNIT = TOFF + 5;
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

  function automatic logic act(input logic [SCHED_LEN-1:0] s, input int k);
    act = s[k] | s[k+1];
  endfunction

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

  // predicted and maximum sizes at the unit stage (T+5)
  logic       unit_slice;
  logic [4:0] unit_qp;
  logic [11:0] unit_ps;
  logic [11:0] unit_n;

  assign unit_slice = sched[K_UNIT + 1];
  assign unit_qp = unit_slice ? qp_b : qp_a;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      unit_ps[4*c +: 4] = ps_reg[unit_slice][c];
      unit_n[4*c +: 4] = depth(c) - qlevel(unit_qp, c);
    end
  end

  // the two prediction paths
  logic [95:0] m_recon;
  logic [98:0] m_levels;
  logic [2:0]  m_mpp;
  logic [11:0] m_cs;
  logic [38:0] bp_residual;
  logic [95:0] b_recon;
  logic [98:0] b_levels;
  logic [2:0]  b_mpp;
  logic [11:0] b_cs;

  pe_code_path #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_mmap (
    .clk          (clk),
    .sched        (sched),
    .qp_a         (qp_a),
    .qp_b         (qp_b),
    .unit_ps      (unit_ps),
    .unit_n       (unit_n),
    .prediction   (prediction),
    .magnitude    (magnitude),
    .negative     (negative),
    .residual     (residual),
    .units        (units),
    .unit_sum     (unit_sum),
    .group_recon  (m_recon),
    .group_levels (m_levels),
    .group_mpp    (m_mpp),
    .group_cs     (m_cs)
  );

  pe_code_path #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_block (
    .clk          (clk),
    .sched        (sched),
    .qp_a         (qp_a),
    .qp_b         (qp_b),
    .unit_ps      (unit_ps),
    .unit_n       (unit_n),
    .prediction   (bp_prediction),
    .magnitude    (bp_magnitude),
    .negative     (bp_negative),
    .residual     (bp_residual),
    .units        (bp_units),
    .unit_sum     (bp_unit_sum),
    .group_recon  (b_recon),
    .group_levels (b_levels),
    .group_mpp    (b_mpp),
    .group_cs     (b_cs)
  );

  // midpoint prediction: stage 1 at T+1, T+3, T+5
  logic       mp1_slice;
  logic [4:0] mp1_qp;
  logic [31:0] a_mid [2];

  assign mp1_slice = sched[K_L2 + 1] | sched[K_L2 + 3] | sched[K_L2 + 5];
  assign mp1_qp = mp1_slice ? qp_b : qp_a;

  for (genvar sl = 0; sl < 2; sl++) begin : g_left
    logic left_clk;

    clock_gate u_left_gate (
      .clk     (clk),
      .en      (act(sched, K_L2) && (t1_slice == 1'(sl))),
      .test_en (test_en),
      .gclk    (left_clk)
    );

    logic [31:0] left_q;

    always_ff @(posedge left_clk) begin
      left_q <= a_used;
    end

    assign a_mid[sl] = left_q;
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
      mp_t[c] <= (e < 0) ? (12'({1'b0, mid}) - 12'(component(orig_midpoint, c)) + bias)
                         : (12'(component(orig_midpoint, c)) - 12'({1'b0, mid}) + bias);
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
  logic [31:0] recon_value;
  logic [32:0] level_value;

  always_comb begin
    recon_value = '0;
    level_value = '0;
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
      level_value[11*c +: 11] = mp_level[c][10:0];
      case (c)
        0: recon_value[31:22] = value[9:0];
        1: recon_value[21:11] = value;
        default: recon_value[10:0] = value;
      endcase
    end
  end

  // Delay line of both slices with no enable, as in the prediction paths: pixel k is made
  // 5 - 2k cycles before its slice's X2 and is found there at tap 4 - 2k.
  logic [31:0] recon_m [5];
  logic [32:0] level_m [5];

  always_ff @(posedge clk) begin
    recon_m[0] <= recon_value;
    level_m[0] <= level_value;
    for (int i = 1; i < 5; i++) begin
      recon_m[i] <= recon_m[i - 1];
      level_m[i] <= level_m[i - 1];
    end
  end

  // X2: the group's reconstruction and levels
  logic        x2_slice;
  logic [4:0]  x2_qp;
  logic [95:0] path_recon;
  logic [98:0] path_levels;
  logic [2:0]  path_mpp;
  logic [11:0] path_cs;

  assign x2_slice = sched[K_X2 + 1];
  assign x2_qp = x2_slice ? qp_b : qp_a;
  assign path_recon = bp ? b_recon : m_recon;
  assign path_levels = bp ? b_levels : m_levels;
  assign path_mpp = bp ? b_mpp : m_mpp;
  assign path_cs = bp ? b_cs : m_cs;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int c = 0; c < 3; c++) begin
        logic [10:0] value;
        if (ich) begin
          value = component(ich_pixels[32*k +: 32], c);
        end else if (path_mpp[c]) begin
          value = component(recon_m[4 - 2*k], c);
        end else begin
          value = component(path_recon[32*k +: 32], c);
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
        group_q[(3*c + k)*11 +: 11] = path_mpp[c] ? level_m[4 - 2*k][11*c +: 11]
                                                  : path_levels[(3*c + k)*11 +: 11];
      end
    end
    group_cs = path_cs;

    // The predicted size is written at T+1 and the QP at T-1, and neither changes before the
    // slice's next group, so X2 reads both straight from their registers.
    for (int c = 0; c < 3; c++) begin
      group_ps[4*c +: 4] = ps_reg[x2_slice][c];
      group_n[4*c +: 4] = depth(c) - qlevel(x2_qp, c);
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
          prev_size[x2_slice][c] <= path_cs[4*c +: 4];
          prev_ql[x2_slice][c] <= qlevel(x2_qp, c);
        end
      end
    end
  end

endmodule
