// MMAP, first-line and block prediction of both slices, with the residual magnitude for quantization.
// Pixel 0 of a group is predicted at T from a, b and c; pixels 1 and 2 at T+2 and T+4 from a
// value K and clamp bounds prepared two cycles ahead, so that each of them only adds the
// dequantized residual of the pixel before. Every prediction stage also delivers |e| + bias
// and the sign of e, taken from candidates computed in parallel for each clamp outcome. The block
// vector of a group is searched right after the group two before it is reconstructed, over the
// last 13 reconstructed pixels of the slice, which are kept in a shift register.
module pe_predict
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                 clk,
  input  logic                 test_en,

  input  logic [SCHED_LEN-1:0] sched,

  // group position at T
  input  logic                 line_first,
  input  logic                 first_line,

  // final QP of the group at T-1
  input  logic [4:0]           blend_qp,

  // reconstruction of the group at X2
  input  logic                 a_load,
  input  logic                 a_slice,
  input  logic [95:0]          recon,

  // block vector search: x0 and group parity of the reconstructed group (stages 24 to 31),
  // parity at T
  input  logic [9:0]           search_x0,
  input  logic                 search_parity,
  input  logic                 group_parity,

  // above values
  input  logic [32:0]          above_b,
  input  logic [32:0]          above_c,
  input  logic [32:0]          above_d,
  input  logic [32:0]          above_e,
  input  logic [31:0]          above_line_start,

  // original pixel of the prediction stage (T, T+2, T+4) and of the second preparation stage
  // (T+1, T+3)
  input  logic [31:0]          orig_predict,
  input  logic [31:0]          orig_prepare,

  // dequantized residual of the previous pixel, from quantization
  input  logic [38:0]          residual,

  // left value used by the group, valid at T+1 (for midpoint prediction)
  output logic [31:0]          a_used,

  // last reconstructed group of each slice, from X2+1 to the slice's next X2
  output logic [95:0]          last_group_a,
  output logic [95:0]          last_group_b,

  // prediction, |e| + bias and sign of e, valid at the quantization stage
  output logic [32:0]          prediction,
  output logic [35:0]          magnitude,
  output logic [2:0]           negative,
  output logic [32:0]          bp_prediction,
  output logic [35:0]          bp_magnitude,
  output logic [2:0]           bp_negative
);

  localparam int K_T = TOFF;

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

  function automatic logic [9:0] bias(input logic [3:0] ql);
    logic [10:0] mask;
    mask = (11'd1 << ql) - 11'd1;
    bias = mask[10:1];
  endfunction

  function automatic logic [10:0] maxval(input int c);
    maxval = (c == 0) ? 11'd1023 : 11'd2047;
  endfunction

  function automatic logic act(input logic [SCHED_LEN-1:0] s, input int k);
    act = s[k] | s[k+1];
  endfunction

  // last reconstructed pixels per slice, newest at 0
  localparam int DEPTH = 13;

  logic [31:0] recent [2][DEPTH];

  // stage slices: T, the prediction stages at T+2 and T+4
  logic slice_t0;
  logic slice_t2;

  pe_code_select u_select_t0 (
    .clk   (clk),
    .rst_n (1'b1),
    .next  (sched[K_T]),
    .q     (slice_t0)
  );

  logic slice_t1;

  pe_code_select #(.WIDTH(2)) u_select_t12 (
    .clk   (clk),
    .rst_n (1'b1),
    .next  ({sched[K_T + 1] | sched[K_T + 3], sched[K_T + 2] | sched[K_T + 4]}),
    .q     ({slice_t1, slice_t2})
  );

  // Rounding bias of each slice and component, taken at T-1 from the group's final QP as the
  // rate control takes its QP register, so no stage decodes the QP on its way to the adders.
  logic [9:0] bias_slice [2][3];

  for (genvar sl = 0; sl < 2; sl++) begin : g_bias
    logic            bias_clk;
    logic [2:0][9:0] bias_q;

    clock_gate u_bias_gate (
      .clk     (clk),
      .en      (sched[K_T - 1 + sl]),
      .test_en (test_en),
      .gclk    (bias_clk)
    );

    always_ff @(posedge bias_clk) begin
      for (int c = 0; c < 3; c++) begin
        bias_q[c] <= bias(qlevel(blend_qp, c));
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_component
      assign bias_slice[sl][c] = bias_q[c];
    end
  end

  logic [9:0] bias_t0 [3];
  logic [9:0] bias_t1 [3];
  logic [9:0] bias_t2 [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      bias_t0[c] = bias_slice[slice_t0][c];
      bias_t1[c] = bias_slice[slice_t1][c];
      bias_t2[c] = bias_slice[slice_t2][c];
    end
  end

  // Left value of the group at T, loaded at T-1, so pixel 0 starts from a flop instead of a slice
  // select. Away from a line start it is the newest kept pixel of the slice, or the previous
  // group's pixel 2 itself when that group's X2 falls in the same cycle.
  logic [31:0] a_group;
  logic        a_next_slice;
  logic        a_group_clk;

  assign a_next_slice = sched[K_T];

  clock_gate u_a_group_gate (
    .clk     (clk),
    .en      (act(sched, K_T - 1)),
    .test_en (test_en),
    .gclk    (a_group_clk)
  );

  always_ff @(posedge a_group_clk) begin
    if (line_first) begin
      a_group <= first_line ? {10'd512, 11'd1024, 11'd1024} : above_line_start;
    end else if (a_load && (a_slice == a_next_slice)) begin
      a_group <= recon[95:64];
    end else begin
      a_group <= a_next_slice ? recent[1][0] : recent[0][0];
    end
  end

  // a for midpoint prediction at T+1
  logic [31:0] a_delay;

  always_ff @(posedge clk) begin
    a_delay <= a_group;
  end

  assign a_used = a_delay;

  // pixel 0 at T: P0 = clamp(a + b - c, min(a, b), max(a, b)) as a median
  logic [10:0]        p0_pred [3];
  logic [11:0]        p0_mag [3];
  logic               p0_neg [3];

  // |v| + bias with the sign of v, as v inverted when negative plus the bias with the missing 1
  // as carry-in. The caller forms v in 12 bits, which hold it exactly whenever the candidate is
  // the one selected (|v| is then at most 2047), and |v| + bias is at most 2047 + 511.
  function automatic logic [12:0] absolute_bias(input logic [11:0] v, input logic [9:0] b);
    logic        negative_v;
    logic [12:0] sum;
    negative_v = v[11];
    sum = {v ^ {12{negative_v}}, 1'b1} + {2'b00, b, negative_v};
    absolute_bias = {negative_v, sum[12:1]};
  endfunction

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] va;
      logic signed [13:0] vb;
      logic signed [13:0] vc;
      logic signed [13:0] vo;
      logic signed [13:0] vx;
      logic signed [13:0] diff_ac;
      logic signed [13:0] diff_bc;
      logic               a_below_b;
      logic               c_high;
      logic               c_low;
      logic [12:0]        cand_a;
      logic [12:0]        cand_b;
      logic [12:0]        cand_x;
      logic               pick_a;
      logic               pick_b;

      va = $signed({3'b000, component(a_group, c)});
      vb = $signed({3'b000, above_b[11*c +: 11]});
      vc = $signed({3'b000, above_c[11*c +: 11]});
      vo = $signed({3'b000, component(orig_predict, c)});

      vx = va + vb - vc;
      diff_ac = va - vc;
      diff_bc = vb - vc;
      a_below_b = va < vb;
      c_high = (diff_ac <= 0) && (diff_bc <= 0);
      c_low = (diff_ac >= 0) && (diff_bc >= 0);

      cand_a = absolute_bias(12'(vo - va), bias_t0[c]);
      cand_b = absolute_bias(12'(vo - vb), bias_t0[c]);
      cand_x = absolute_bias(12'(vo + vc - va - vb), bias_t0[c]);

      if (first_line) begin
        pick_a = 1'b1;
        pick_b = 1'b0;
      end else if (c_high) begin
        pick_a = a_below_b;
        pick_b = !a_below_b;
      end else if (c_low) begin
        pick_a = !a_below_b;
        pick_b = a_below_b;
      end else begin
        pick_a = 1'b0;
        pick_b = 1'b0;
      end

      if (pick_a) begin
        p0_pred[c] = va[10:0];
        p0_mag[c] = cand_a[11:0];
        p0_neg[c] = cand_a[12];
      end else if (pick_b) begin
        p0_pred[c] = vb[10:0];
        p0_mag[c] = cand_b[11:0];
        p0_neg[c] = cand_b[12];
      end else begin
        p0_pred[c] = vx[10:0];
        p0_mag[c] = cand_x[11:0];
        p0_neg[c] = cand_x[12];
      end
    end
  end

  // second-stage results, declared ahead because pixel 2's first stage reads pixel 1's bounds
  // and, on the first line, its k
  logic signed [13:0] stage2_k [3];
  logic signed [13:0] stage2_klo [3];
  logic signed [13:0] stage2_khi [3];
  logic signed [13:0] stage2_ok [3];
  logic [10:0]        stage2_lo [3];
  logic [10:0]        stage2_hi [3];
  logic [12:0]        stage2_tlo [3];
  logic [12:0]        stage2_thi [3];

  // preparation, first stage at T (pixel 1) and T+2 (pixel 2):
  // lo = min(low_in, v), hi = max(high_in, v), K = a - c + v + r
  logic               prep_second;
  logic signed [13:0] ac_keep [3];
  logic [10:0]        prep_lo [3];
  logic [10:0]        prep_hi [3];
  logic signed [13:0] prep_k [3];

  assign prep_second = sched[K_T + 2] | sched[K_T + 3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] r;
      logic [10:0]        va;
      logic [10:0]        vb;
      logic [10:0]        vd;
      logic [10:0]        ve;
      logic               lt_ab;
      logic               lt_ad;
      logic               lt_bd;

      va = component(a_group, c);
      vb = above_b[11*c +: 11];
      vd = above_d[11*c +: 11];
      ve = above_e[11*c +: 11];
      lt_ab = va < vb;
      lt_ad = va < vd;
      lt_bd = vb < vd;
      if (first_line) begin
        prep_lo[c] = 11'd0;
        prep_hi[c] = maxval(c);
      end else if (prep_second) begin
        prep_lo[c] = (ve < stage2_lo[c]) ? ve : stage2_lo[c];
        prep_hi[c] = (ve > stage2_hi[c]) ? ve : stage2_hi[c];
      end else begin
        prep_lo[c] = (lt_ab && lt_ad) ? va : ((!lt_ab && lt_bd) ? vb : vd);
        prep_hi[c] = (!lt_ab && !lt_ad) ? va : ((lt_ab && !lt_bd) ? vb : vd);
      end
      if (prep_second) begin
        r = $signed(residual[13*c +: 13]);
        prep_k[c] = first_line ? (stage2_k[c] + r) : (ac_keep[c] + $signed({3'b000, ve}) + r);
      end else begin
        prep_k[c] = first_line ? $signed({3'b000, va})
                               : ($signed({3'b000, va}) - $signed({3'b000, above_c[11*c +: 11]})
                                  + $signed({3'b000, vd}));
      end
    end
  end

  // first stage results, and a - c kept for pixel 2's first stage
  logic [10:0]        stage1_lo [3];
  logic [10:0]        stage1_hi [3];
  logic signed [13:0] stage1_k [3];
  logic signed [13:0] stage1_ac [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      stage1_lo[c] <= prep_lo[c];
      stage1_hi[c] <= prep_hi[c];
      stage1_k[c] <= prep_k[c];
      stage1_ac[c] <= $signed({3'b000, component(a_group, c)}) - $signed({3'b000, above_c[11*c +: 11]});
      ac_keep[c] <= stage1_ac[c];
    end
  end

  // preparation, second stage at T+1 and T+3
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] vo;
      vo = $signed({3'b000, component(orig_prepare, c)});
      stage2_k[c] <= stage1_k[c];
      stage2_klo[c] <= stage1_k[c] - $signed({3'b000, stage1_lo[c]});
      stage2_khi[c] <= stage1_k[c] - $signed({3'b000, stage1_hi[c]});
      stage2_ok[c] <= vo - stage1_k[c];
      stage2_lo[c] <= stage1_lo[c];
      stage2_hi[c] <= stage1_hi[c];
      stage2_tlo[c] <= absolute_bias(12'(vo) - {1'b0, stage1_lo[c]}, bias_t1[c]);
      stage2_thi[c] <= absolute_bias(12'(vo) - {1'b0, stage1_hi[c]}, bias_t1[c]);
    end
  end

  // pixels 1 and 2 at T+2 and T+4: x = K + R, clamped to [lo, hi]
  logic [10:0] p12_pred [3];
  logic [11:0] p12_mag [3];
  logic        p12_neg [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [13:0] r;
      logic signed [13:0] x;
      logic signed [13:0] below;
      logic signed [13:0] above;
      logic signed [13:0] u;
      logic [12:0]        cand_x;
      r = $signed(residual[13*c +: 13]);
      x = stage2_k[c] + r;
      below = stage2_klo[c] + r;
      above = stage2_khi[c] + r;
      u = stage2_ok[c] - r;
      cand_x = absolute_bias(12'(stage2_ok[c] - r), bias_t2[c]);
      if (below < 0) begin
        p12_pred[c] = stage2_lo[c];
        p12_mag[c] = stage2_tlo[c][11:0];
        p12_neg[c] = stage2_tlo[c][12];
      end else if (above > 0) begin
        p12_pred[c] = stage2_hi[c];
        p12_mag[c] = stage2_thi[c][11:0];
        p12_neg[c] = stage2_thi[c][12];
      end else begin
        p12_pred[c] = x[10:0];
        p12_mag[c] = cand_x[11:0];
        p12_neg[c] = cand_x[12];
      end
    end
  end

  // output register toward quantization
  logic [2:0] pixel0_stage;

  for (genvar c = 0; c < 3; c++) begin : g_pixel0_select
    pe_code_select u_select (
      .clk   (clk),
      .rst_n (1'b1),
      .next  (sched[K_T - 1] | sched[K_T]),
      .q     (pixel0_stage[c])
    );
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      prediction[11*c +: 11] <= pixel0_stage[c] ? p0_pred[c] : p12_pred[c];
      magnitude[12*c +: 12] <= pixel0_stage[c] ? p0_mag[c] : p12_mag[c];
      negative[c] <= pixel0_stage[c] ? p0_neg[c] : p12_neg[c];
    end
  end

  // window of reconstructed pixels, shifted by a group at each X2 of the slice
  localparam int K_X2 = TOFF + 8;

  // Each slice's window sits behind its own clock gate, opened at the slice's X2, because
  // enabled flops would cost a multiplexer per bit.
  for (genvar sl = 0; sl < 2; sl++) begin : g_recent
    logic                  recent_clk;
    logic [DEPTH-1:0][31:0] kept;

    clock_gate u_recent_gate (
      .clk     (clk),
      .en      (sched[K_X2 + sl]),
      .test_en (test_en),
      .gclk    (recent_clk)
    );

    always_ff @(posedge recent_clk) begin
      kept[0] <= recon[95:64];
      kept[1] <= recon[63:32];
      kept[2] <= recon[31:0];
      for (int i = 3; i < DEPTH; i++) begin
        kept[i] <= kept[i - 3];
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_pixel
      assign recent[sl][i] = kept[i];
    end
  end

  assign last_group_a = {recent[0][0], recent[0][1], recent[0][2]};
  assign last_group_b = {recent[1][0], recent[1][1], recent[1][2]};

  // SAD of the group just reconstructed against vectors 3 to 10, one pixel a cycle, slice A at
  // X2+1 to X2+3 and slice B at X2+4 to X2+6, so one sum per vector serves both slices. The
  // pixel pair of each vector is picked as a one-hot over the kept pixels of both slices, from a
  // register of its own, and the absolute differences are registered before they are added.
  localparam int K_SAD = TOFF + 9;
  localparam int PAIRS = 2 * 3;

  logic [PAIRS-1:0] here_pick;
  logic [PAIRS-1:0] there_pick [8];
  logic [PAIRS-1:0] pair_next;

  // pair index: 2 * pixel + slice, pixel 0 first
  always_comb begin
    pair_next = '0;
    for (int p = 0; p < 3; p++) begin
      pair_next[2*p] = sched[K_SAD - 1 + p];
      pair_next[2*p + 1] = sched[K_SAD + 2 + p];
    end
  end

  pe_code_select #(.WIDTH(PAIRS)) u_here_pick (
    .clk   (clk),
    .rst_n (1'b1),
    .next  (pair_next),
    .q     (here_pick)
  );

  for (genvar v = 0; v < 8; v++) begin : g_there_pick
    pe_code_select #(.WIDTH(PAIRS)) u_pick (
      .clk   (clk),
      .rst_n (1'b1),
      .next  (pair_next),
      .q     (there_pick[v])
    );
  end

  logic [10:0] distance [8][3];
  logic        distance_negative [8][3];

  always_ff @(posedge clk) begin
    logic [31:0] here;
    here = '0;
    for (int p = 0; p < 3; p++) begin
      for (int sl = 0; sl < 2; sl++) begin
        if (here_pick[2*p + sl]) begin
          here = here | recent[sl][2 - p];
        end
      end
    end
    for (int v = 0; v < 8; v++) begin
      logic [31:0] there;
      there = '0;
      for (int p = 0; p < 3; p++) begin
        for (int sl = 0; sl < 2; sl++) begin
          if (there_pick[v][2*p + sl]) begin
            there = there | recent[sl][5 + v - p];
          end
        end
      end
      // |d| is kept as d inverted when negative, and the missing 1 goes into the sum
      for (int c = 0; c < 3; c++) begin
        logic [11:0] d;
        d = {1'b0, component(here, c)} - {1'b0, component(there, c)};
        distance[v][c] <= d[10:0] ^ {11{d[11]}};
        distance_negative[v][c] <= d[11];
      end
    end
  end

  // sums per vector, slice A's final at X2+4 and slice B's at X2+7
  logic [13:0] sad [8];
  logic [7:0]  sad_first;

  for (genvar v = 0; v < 8; v++) begin : g_sad_select
    pe_code_select u_select (
      .clk   (clk),
      .rst_n (1'b1),
      .next  (sched[K_SAD] | sched[K_SAD + 3]),
      .q     (sad_first[v])
    );
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      sad[v] <= (sad_first[v] ? 14'd0 : sad[v])
              + 14'(distance[v][0]) + 14'(distance[v][1]) + 14'(distance[v][2])
              + 14'(distance_negative[v][0]) + 14'(distance_negative[v][1]) + 14'(distance_negative[v][2]);
    end
  end

  // vectors that stay inside the line, and the group's parity, taken once for both slices
  logic [7:0] search_valid;
  logic       search_parity_q;

  always_ff @(posedge clk) begin
    if (sched[K_SAD + 3]) begin
      for (int v = 0; v < 8; v++) begin
        search_valid[v] <= (v + 3) <= search_x0;
      end
      search_parity_q <= search_parity;
    end
  end

  // smallest SAD over the valid vectors, the smallest vector on ties, in two stages at X2+4 and
  // X2+5 for slice A and three cycles later for slice B; the result is for the group two ahead
  logic [14:0] level1_cost [2];
  logic [2:0]  level1_vector [2];

  typedef struct packed {
    logic [14:0] cost;
    logic [2:0]  vector;
  } vector_cost_t;

  function automatic vector_cost_t lower(input vector_cost_t low, input vector_cost_t high);
    lower = (high.cost < low.cost) ? high : low;
  endfunction

  always_ff @(posedge clk) begin
    vector_cost_t candidate [8];
    for (int v = 0; v < 8; v++) begin
      candidate[v].cost = search_valid[v] ? {1'b0, sad[v]} : 15'h7fff;
      candidate[v].vector = 3'(v);
    end
    for (int h = 0; h < 2; h++) begin
      vector_cost_t best;
      best = lower(lower(candidate[4*h], candidate[4*h + 1]), lower(candidate[4*h + 2], candidate[4*h + 3]));
      level1_cost[h] <= best.cost;
      level1_vector[h] <= best.vector;
    end
  end

  logic [2:0] vector_store [2][2];

  always_ff @(posedge clk) begin
    if (sched[K_SAD + 5] || sched[K_SAD + 8]) begin
      vector_store[sched[K_SAD + 8]][search_parity_q] <= (level1_cost[1] < level1_cost[0]) ? level1_vector[1]
                                                                                          : level1_vector[0];
    end
  end

  // block prediction at T, T+2, T+4: rec[x0 + k - v], which is recent[v - k - 1]; the
  // reference is picked by a one-hot over the kept pixels of both slices, loaded a cycle ahead
  logic                 bp_slice;
  logic [2*DEPTH-1:0]   bp_pick;
  logic [2*DEPTH-1:0]   bp_pick_next;

  pe_code_select u_select_bp (
    .clk   (clk),
    .rst_n (1'b1),
    .next  (sched[K_T] | sched[K_T + 2] | sched[K_T + 4]),
    .q     (bp_slice)
  );


  always_comb begin
    bp_pick_next = '0;
    for (int sl = 0; sl < 2; sl++) begin
      logic [3:0] vector;
      vector = 4'(vector_store[sl][group_parity]);
      for (int k = 0; k < 3; k++) begin
        for (int i = 0; i < DEPTH; i++) begin
          if (sched[K_T - 1 + 2*k + sl] && ((vector + 4'd2 - 4'(k)) == 4'(i))) begin
            bp_pick_next[sl*DEPTH + i] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    bp_pick <= bp_pick_next;
  end

  always_ff @(posedge clk) begin
    logic [31:0] reference;
    reference = '0;
    for (int sl = 0; sl < 2; sl++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (bp_pick[sl*DEPTH + i]) begin
          reference = reference | recent[sl][i];
        end
      end
    end
    for (int c = 0; c < 3; c++) begin
      logic [12:0] t;
      t = absolute_bias({1'b0, component(orig_predict, c)} - {1'b0, component(reference, c)},
                        bias_slice[bp_slice][c]);
      bp_prediction[11*c +: 11] <= component(reference, c);
      bp_magnitude[12*c +: 12] <= t[11:0];
      bp_negative[c] <= t[12];
    end
  end

endmodule
