// Rate control of both slices: buffer model, QP, PAD words and the overflow and final-offset
// overrides. The QP of the next group depends on the size of this one only through a handful of
// comparisons, so their thresholds are prepared during the group (T to T+5) from the state left
// by the previous group. At X0 the prediction-mode size is compared against them straight from
// the three unit sizes, the history outcome is settled beforehand, and at X1 the decision only
// selects. The flatness override is applied at T-1 of the next group, when its supergroup is known.
module pe_ratectl
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic [SCHED_LEN-1:0] sched,

  // parameters
  input  logic [9:0]           cfg_slice_width,
  input  logic [11:0]          cfg_slice_height,
  input  logic [7:0]           cfg_bpp16,
  input  logic [10:0]          cfg_chunk_size,
  input  logic [9:0]           cfg_initial_xmit_delay,
  input  logic [12:0]          cfg_initial_offset,
  input  logic [12:0]          cfg_rc_model_size,
  input  logic [4:0]           cfg_first_line_bpg_offset,
  input  logic [11:0]          cfg_nfl_bpg_offset,
  input  logic [12:0]          cfg_final_offset,
  input  logic [4:0]           cfg_initial_qp,
  input  logic [4:0]           cfg_flatness_qp,
  input  logic [3:0]           cfg_tgt_hi,
  input  logic [3:0]           cfg_tgt_lo,
  input  logic [111:0]         cfg_rc_buf_thresh,
  input  logic [239:0]         cfg_rc_range,

  // group position: pre-issue, T-1 to T+5, X2
  input  logic                 frame_first_p,
  input  logic                 frame_first_t,
  input  logic                 flat_a_t,
  input  logic                 flat_b_t,
  input  logic                 first_line_t,
  input  logic [1:0]           flag_bits_t,

  // QP: both candidates at T-1 and the chosen one
  output logic [4:0]           blend_qp_plain,
  output logic [4:0]           blend_qp_flat,
  output logic                 blend_flat,
  output logic [4:0]           blend_qp,
  output logic [4:0]           qp_a,
  output logic [4:0]           qp_b,

  // sizes of both prediction paths and the decision
  input  logic                 bp_allowed_x0,
  input  logic [17:0]          units,
  input  logic [17:0]          bp_units,
  input  logic [7:0]           unit_sum,
  input  logic [7:0]           bp_unit_sum,
  input  logic                 ich_ok,
  output logic                 ich,
  output logic                 bp,
  output logic [7:0]           group_bits,
  output logic                 group_pad
);

  localparam int K_FIN = TOFF - 1;
  localparam int K_START = TOFF - 1;
  localparam int K_PC0 = TOFF;
  localparam int K_X0 = TOFF + 6;
  localparam int K_X1 = TOFF + 7;
  localparam int K_X2 = TOFF + 8;

  localparam int TH_BITS = 10;
  localparam logic [4:0] QP_MAX = 5'(MAX_QP);
  localparam logic signed [29:0] MAX_GROUP = 30'(MAXQP_GROUP_BITS);

  function automatic logic act(input logic [SCHED_LEN-1:0] s, input int k);
    act = s[k] | s[k+1];
  endfunction

  function automatic logic signed [TH_BITS-1:0] saturate(input logic signed [29:0] v);
    if (v > 30'sd511) begin
      saturate = 10'sd511;
    end else if (v < -30'sd512) begin
      saturate = -10'sd512;
    end else begin
      saturate = v[TH_BITS-1:0];
    end
  endfunction

  function automatic logic signed [TH_BITS-1:0] limit(input logic signed [11:0] v);
    if (v < -12'sd512) begin
      limit = -10'sd512;
    end else begin
      limit = v[TH_BITS-1:0];
    end
  endfunction

  // frame constants
  logic [9:0]  bpg16;
  logic [5:0]  target_base;

  assign bpg16 = 10'(cfg_bpp16) * 10'd3;
  assign target_base = 6'(bpg16 >> 4);

  // Remaining budget of the first group, H * (8 CS - MAXQP_GROUP_BITS * G) - final_offset with
  // G = W / 3, formed MSB first by shift and add in the cycles after the frame's first pre-issue.
  // W is a multiple of 12, so MAXQP_GROUP_BITS * G is W * (MAXQP_GROUP_BITS / 3). The factor is
  // at most 8 * 2047 and at least -5 * 960, and H is below 4096, so every partial sum and the
  // result fit 27 bits (|sum| < 2^26).
  localparam int SUM_BITS = 27;
  localparam logic [3:0] GROUP_BITS_PER_PIXEL = 4'(MAXQP_GROUP_BITS / 3);

  if (MAXQP_GROUP_BITS % 3 != 0) begin : g_group_bits_check
    $error("MAXQP_GROUP_BITS must be a multiple of 3");
  end

  logic [3:0]                 mul_step;
  logic                       mul_busy;
  logic signed [15:0]         mul_factor;
  logic                       mul_bit;
  logic signed [SUM_BITS-1:0] mul_sum;
  logic signed [29:0]         remaining_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_busy <= 1'b0;
      mul_step <= 4'd0;
    end else if (sched[0] && frame_first_p) begin
      mul_busy <= 1'b1;
      mul_step <= 4'd0;
    end else if (mul_busy) begin
      mul_step <= mul_step + 4'd1;
      if (mul_step == 4'd14) begin
        mul_busy <= 1'b0;
      end
    end
  end

  // Step 0 takes the factor and clears the sum, steps 1 to 12 take the height bits 11 down to 0
  // (each bit registered a step ahead), and step 13 takes off the offset.
  logic mul_clk;

  clock_gate u_mul_gate (
    .clk     (clk),
    .en      (mul_busy && (mul_step <= 4'd13)),
    .test_en (test_en),
    .gclk    (mul_clk)
  );

  always_ff @(posedge mul_clk) begin
    mul_bit <= 1'(cfg_slice_height >> (4'd11 - mul_step));
    if (mul_step == 4'd0) begin
      mul_factor <= $signed({2'b00, cfg_chunk_size, 3'b000})
                  - $signed(16'(cfg_slice_width) * 16'(GROUP_BITS_PER_PIXEL));
      mul_sum <= '0;
    end else if (mul_step <= 4'd12) begin
      mul_sum <= (mul_sum <<< 1) + (mul_bit ? SUM_BITS'(mul_factor) : '0);
    end else begin
      mul_sum <= mul_sum - $signed(SUM_BITS'(cfg_final_offset));
    end
  end

  assign remaining_first = 30'(mul_sum);

  // QP of the first group of a frame
  logic       first_force;
  logic [4:0] first_qp_plain;
  logic [4:0] first_qp_flat;

  always_comb begin
    first_force = ({1'b0, cfg_initial_offset} + 14'(MAXQP_GROUP_BITS) > {1'b0, cfg_rc_model_size}) || (remaining_first < 0);
    first_qp_plain = first_force ? QP_MAX : cfg_initial_qp;
    if (first_force) begin
      first_qp_flat = QP_MAX;
    end else if (cfg_initial_qp > cfg_flatness_qp) begin
      first_qp_flat = cfg_flatness_qp;
    end else begin
      first_qp_flat = cfg_initial_qp;
    end
  end

  // per-slice state: buffer model, offset, budget, pixel count and QP
  logic signed [25:0] buffer16 [2];
  logic signed [25:0] offset16 [2];
  logic signed [29:0] remaining [2];
  logic [10:0]        pixels [2];
  logic               drain_next [2];
  logic [4:0]         qp_reg [2];
  logic [4:0]         qp_plain [2];
  logic [4:0]         qp_flat [2];

  // T-1: the group's QP, with its supergroup's flatness
  logic fin_slice;
  logic fin_flat;

  pe_code_select u_select_fin (
    .clk   (clk),
    .rst_n (1'b1),
    .next  (sched[K_FIN]),
    .q     (fin_slice)
  );

  assign fin_flat = fin_slice ? flat_b_t : flat_a_t;

  always_comb begin
    blend_qp_plain = qp_plain[fin_slice];
    blend_qp_flat = qp_flat[fin_slice];
    blend_flat = fin_flat;
    blend_qp = fin_flat ? blend_qp_flat : blend_qp_plain;
  end

  always_ff @(posedge clk) begin
    if (act(sched, K_FIN)) begin
      qp_reg[fin_slice] <= blend_qp;
    end
  end

  assign qp_a = qp_reg[0];
  assign qp_b = qp_reg[1];

  // PC0 at T: state, drain and offset step of this group
  logic signed [25:0] pc0_buffer;
  logic signed [25:0] pc0_offset;
  logic signed [29:0] pc0_remaining;
  logic [10:0]        pc0_pixels;
  logic [9:0]         pc0_drain;
  logic signed [25:0] pc0_delta;

  // slice selects of PC0 and the state write enables, from local registers
  logic [3:0] pc0_pick;
  logic [1:0] pc0_load [4];
  logic [1:0] start_load [4];
  logic [1:0] x2_load_buffer;
  logic [1:0] x2_load_remaining;

  for (genvar i = 0; i < 4; i++) begin : g_state_select
    pe_code_select #(.WIDTH(5)) u_select (
      .clk   (clk),
      .rst_n (rst_n),
      .next  ({sched[K_PC0], sched[K_PC0], sched[K_PC0 - 1],
               sched[K_START] && frame_first_t, sched[K_START - 1] && frame_first_t}),
      .q     ({pc0_pick[i], pc0_load[i], start_load[i]})
    );
  end

  // X2 writes only the buffer and the remaining budget
  pe_code_select #(.WIDTH(2)) u_select_x2_buffer (
    .clk   (clk),
    .rst_n (rst_n),
    .next  ({sched[K_X2], sched[K_X2 - 1]}),
    .q     (x2_load_buffer)
  );

  pe_code_select #(.WIDTH(2)) u_select_x2_remaining (
    .clk   (clk),
    .rst_n (rst_n),
    .next  ({sched[K_X2], sched[K_X2 - 1]}),
    .q     (x2_load_remaining)
  );

  always_comb begin
    pc0_buffer = pc0_pick[0] ? buffer16[1] : buffer16[0];
    pc0_offset = pc0_pick[1] ? offset16[1] : offset16[0];
    pc0_remaining = pc0_pick[2] ? remaining[1] : remaining[0];
    pc0_pixels = pc0_pick[3] ? pixels[1] : pixels[0];
    pc0_drain = (pc0_pick[3] ? drain_next[1] : drain_next[0]) ? bpg16 : 10'd0;
    pc0_delta = first_line_t ? -$signed({17'd0, cfg_first_line_bpg_offset, 4'd0})
                             : $signed({14'd0, cfg_nfl_bpg_offset});
  end

  logic signed [25:0] pc1_buffer_drained;
  logic signed [25:0] pc1_offset_after;
  logic signed [25:0] pc1_pad_num;
  logic signed [TH_BITS-1:0] pc1_final;

  always_ff @(posedge clk) begin
    pc1_buffer_drained <= pc0_buffer - $signed({16'd0, pc0_drain});
    pc1_offset_after <= pc0_offset + pc0_delta;
    pc1_pad_num <= $signed({16'd0, pc0_drain}) - pc0_buffer + 26'sd15;
    pc1_final <= saturate(pc0_remaining + MAX_GROUP);
  end

  // PC1 at T+1: model fullness before this group's bits
  logic signed [21:0] pc2_z4;
  logic signed [TH_BITS-1:0] pc2_pad;
  logic signed [TH_BITS-1:0] pc2_final;

  always_ff @(posedge clk) begin
    logic signed [25:0] z;
    z = pc1_buffer_drained + pc1_offset_after;
    pc2_z4 <= 22'(z >>> 4);
    pc2_pad <= saturate(30'(pc1_pad_num >>> 4));
    pc2_final <= pc1_final;
  end

  // PC2 at T+2: range step thresholds and overflow
  logic signed [9:0] pc3_h0;
  logic signed [TH_BITS-1:0] pc3_step [1:3];
  logic signed [TH_BITS-1:0] pc3_pad;
  logic signed [TH_BITS-1:0] pc3_over;
  logic signed [TH_BITS-1:0] pc3_final;

  // The thresholds are 0 to 255 and the steps add at most 3, so the level is clamped to -4..259,
  // where every threshold falls on the same side as for the unclamped level.
  always_ff @(posedge clk) begin
    logic [5:0]         z;
    logic signed [15:0] h0;
    z = pc2_z4[5:0];
    h0 = 16'(pc2_z4 >>> 6);
    if (h0 > 16'sd259) begin
      pc3_h0 <= 10'sd259;
    end else if (h0 < -16'sd4) begin
      pc3_h0 <= -10'sd4;
    end else begin
      pc3_h0 <= h0[9:0];
    end
    for (int i = 1; i <= 3; i++) begin
      pc3_step[i] <= saturate(30'sd64 * 30'(i) - $signed({24'd0, z}));
    end
    pc3_pad <= pc2_pad;
    pc3_over <= saturate($signed({17'd0, cfg_rc_model_size}) - MAX_GROUP - 30'(pc2_z4));
    pc3_final <= pc2_final;
  end

  // PC3 at T+3: range index for each step
  logic [3:0] pc4_range [4];
  logic signed [TH_BITS-1:0] pc4_step [1:3];
  logic signed [TH_BITS-1:0] pc4_pad;
  logic signed [TH_BITS-1:0] pc4_over;
  logic signed [TH_BITS-1:0] pc4_final;

  // threshold k is at or below h0 + j when h0 less the threshold is at least -j
  always_ff @(posedge clk) begin
    logic signed [9:0] below [14];
    for (int k = 0; k < 14; k++) begin
      below[k] = pc3_h0 - $signed({2'b00, cfg_rc_buf_thresh[8*k +: 8]});
    end
    for (int j = 0; j < 4; j++) begin
      logic [3:0] count;
      count = 4'd0;
      for (int k = 0; k < 14; k++) begin
        if (below[k] >= -10'(j)) begin
          count = count + 4'd1;
        end
      end
      pc4_range[j] <= count;
    end
    pc4_step <= pc3_step;
    pc4_pad <= pc3_pad;
    pc4_over <= pc3_over;
    pc4_final <= pc3_final;
  end

  // PC4 at T+4: range parameters for each step, read from the table as an AND-OR over decoded
  // indices, which synthesizes far smaller than a 15-way multiplexer
  logic [4:0] pc5_min [4];
  logic [4:0] pc5_max [4];
  logic signed [TH_BITS-1:0] pc5_up [4];
  logic signed [TH_BITS-1:0] pc5_down [4];
  logic signed [TH_BITS-1:0] pc5_step [1:3];
  logic signed [TH_BITS-1:0] pc5_pad;
  logic signed [TH_BITS-1:0] pc5_over;
  logic signed [TH_BITS-1:0] pc5_final;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      logic [15:0]       entry;
      logic signed [9:0] target;
      entry = '0;
      for (int r = 0; r < 15; r++) begin
        entry = entry | ((pc4_range[j] == 4'(r)) ? cfg_rc_range[16*r +: 16] : 16'd0);
      end
      target = $signed({4'd0, target_base}) + $signed({{4{entry[15]}}, entry[15:10]});
      pc5_min[j] <= entry[4:0];
      pc5_max[j] <= entry[9:5];
      pc5_up[j] <= target + $signed({6'd0, cfg_tgt_hi});
      pc5_down[j] <= target - $signed({6'd0, cfg_tgt_lo});
    end
    pc5_step <= pc4_step;
    pc5_pad <= pc4_pad;
    pc5_over <= pc4_over;
    pc5_final <= pc4_final;
  end

  // PC5 at T+5: thresholds on the sum of the unit sizes (flag bits taken off); PAD adds 48
  logic signed [TH_BITS-1:0] th_pad;
  logic signed [TH_BITS-1:0] th_step [2][1:3];
  logic signed [TH_BITS-1:0] th_up [4];
  logic signed [TH_BITS-1:0] th_down [4];
  logic signed [TH_BITS-1:0] th_over [2];
  logic signed [TH_BITS-1:0] th_final [2];
  logic [4:0]                th_min [4];
  logic [4:0]                th_max [4];

  always_ff @(posedge clk) begin
    logic signed [11:0] flags;
    flags = 12'(flag_bits_t);
    th_pad <= limit(12'(pc5_pad) - flags);
    for (int i = 1; i <= 3; i++) begin
      th_step[0][i] <= limit(12'(pc5_step[i]) - flags);
      th_step[1][i] <= limit(12'(pc5_step[i]) - 12'sd48 - flags);
    end
    for (int j = 0; j < 4; j++) begin
      th_up[j] <= limit(12'(pc5_up[j]) - flags);
      th_down[j] <= limit(12'(pc5_down[j]) - flags);
      th_min[j] <= pc5_min[j];
      th_max[j] <= pc5_max[j];
    end
    th_over[0] <= limit(12'(pc5_over) - flags);
    th_over[1] <= limit(12'(pc5_over) - 12'sd48 - flags);
    th_final[0] <= limit(12'(pc5_final) - flags);
    th_final[1] <= limit(12'(pc5_final) - 12'sd48 - flags);
  end

  // comparison of one size against the thresholds
  typedef struct packed {
    logic       pad;
    logic [2:0] step_plain;
    logic [2:0] step_pad;
    logic [3:0] up;
    logic [3:0] down;
    logic [1:0] over;
    logic [1:0] final_force;
  } compare_t;

  function automatic compare_t compare(input logic signed [TH_BITS-1:0] v,
                                       input logic signed [TH_BITS-1:0] t_pad,
                                       input logic signed [TH_BITS-1:0] t_step0 [1:3],
                                       input logic signed [TH_BITS-1:0] t_step1 [1:3],
                                       input logic signed [TH_BITS-1:0] t_up [4],
                                       input logic signed [TH_BITS-1:0] t_down [4],
                                       input logic signed [TH_BITS-1:0] t_over [2],
                                       input logic signed [TH_BITS-1:0] t_final [2]);
    compare.pad = v < t_pad;
    for (int i = 1; i <= 3; i++) begin
      compare.step_plain[i-1] = v >= t_step0[i];
      compare.step_pad[i-1] = v >= t_step1[i];
    end
    for (int j = 0; j < 4; j++) begin
      compare.up[j] = v > t_up[j];
      compare.down[j] = v < t_down[j];
    end
    for (int p = 0; p < 2; p++) begin
      compare.over[p] = v > t_over[p];
      compare.final_force[p] = v > t_final[p];
    end
  endfunction

  // QP of one group for each range step j and direction d (hold, up, down): the moved QP clamped
  // to the step's range, and a second value under the flatness override. Only the comparisons
  // are prepared at X0 (below and above the range, over the flatness QP), and X1 selects.
  typedef struct packed {
    logic [4:0] plain;
    logic [4:0] flat;
  } qp_pair_t;

  typedef struct packed {
    logic [3:0][4:0] low;
    logic [3:0][4:0] high;
    logic [3:0][2:0] below;
    logic [3:0][2:0] above;
    logic [3:0]      low_flat;
    logic [3:0]      high_flat;
    logic [2:0]      moved_flat;
  } clamp_t;

  // QP from the comparison: range step, direction, then the overrides
  function automatic qp_pair_t select_qp(input compare_t r, input clamp_t k, input logic [4:0] moved [3],
                                         input logic [4:0] flatness_qp);
    logic [2:0] step;
    logic [1:0] j;
    logic [1:0] d;
    logic       force_max;
    logic       flat_over;
    qp_pair_t   pick;
    step = r.pad ? r.step_pad : r.step_plain;
    j = step[2] ? 2'd3 : step[1] ? 2'd2 : step[0] ? 2'd1 : 2'd0;
    d = r.up[j] ? 2'd1 : r.down[j] ? 2'd2 : 2'd0;
    if (k.below[j][d]) begin
      pick.plain = k.low[j];
      flat_over = k.low_flat[j];
    end else if (k.above[j][d]) begin
      pick.plain = k.high[j];
      flat_over = k.high_flat[j];
    end else begin
      pick.plain = moved[d];
      flat_over = k.moved_flat[d];
    end
    pick.flat = flat_over ? flatness_qp : pick.plain;
    force_max = r.pad ? (r.over[1] || r.final_force[1]) : (r.over[0] || r.final_force[0]);
    select_qp.plain = force_max ? QP_MAX : pick.plain;
    select_qp.flat = force_max ? QP_MAX : pick.flat;
  endfunction

  // X0: the history outcome from its fixed size, the two prediction outcomes from their units.
  // The thresholds take off the flag bits of a prediction-mode group, which has the block flag
  // where block prediction is allowed, so the history size is compared as 12 less that flag.
  logic                      x0_slice;
  logic signed [TH_BITS-1:0] unit_sum_m;
  logic signed [TH_BITS-1:0] unit_sum_b;
  logic signed [TH_BITS-1:0] history_sum;
  compare_t                  x0_m;
  compare_t                  x0_b;
  compare_t                  x0_h;
  logic                      x0_big_m;
  logic                      x0_big_b;
  logic                      x0_b_less;

  assign x0_slice = sched[K_X0 + 1];

  always_comb begin
    unit_sum_m = $signed(10'(units[5:0])) + $signed(10'(units[11:6])) + $signed(10'(units[17:12]));
    unit_sum_b = $signed(10'(bp_units[5:0])) + $signed(10'(bp_units[11:6])) + $signed(10'(bp_units[17:12]));
    history_sum = $signed(10'(3 * ICH_IDX_BITS)) - $signed(10'(bp_allowed_x0));
    x0_m = compare(unit_sum_m, th_pad, th_step[0], th_step[1], th_up, th_down, th_over, th_final);
    x0_b = compare(unit_sum_b, th_pad, th_step[0], th_step[1], th_up, th_down, th_over, th_final);
    x0_h = compare(history_sum, th_pad, th_step[0], th_step[1], th_up, th_down, th_over, th_final);
    x0_big_m = unit_sum_m >= $signed(10'(3 * ICH_IDX_BITS));
    x0_big_b = unit_sum_b >= $signed(10'(3 * ICH_IDX_BITS));
    x0_b_less = unit_sum_b < unit_sum_m;
  end

  logic [5:0] x0_moved [3];
  clamp_t     x0_clamp;

  always_comb begin
    x0_moved[0] = {1'b0, qp_reg[x0_slice]};
    x0_moved[1] = {1'b0, qp_reg[x0_slice]} + 6'd1;
    x0_moved[2] = {1'b0, qp_reg[x0_slice]} - 6'd1;
    for (int j = 0; j < 4; j++) begin
      x0_clamp.low[j] = th_min[j];
      x0_clamp.high[j] = th_max[j];
      x0_clamp.low_flat[j] = th_min[j] > cfg_flatness_qp;
      x0_clamp.high_flat[j] = th_max[j] > cfg_flatness_qp;
      for (int d = 0; d < 3; d++) begin
        x0_clamp.below[j][d] = $signed(x0_moved[d]) < $signed({1'b0, th_min[j]});
        x0_clamp.above[j][d] = $signed(x0_moved[d]) > $signed({1'b0, th_max[j]});
      end
    end
    for (int d = 0; d < 3; d++) begin
      x0_clamp.moved_flat[d] = x0_moved[d][4:0] > cfg_flatness_qp;
    end
  end

  compare_t   x1_m;
  compare_t   x1_b;
  logic       x1_big_m;
  logic       x1_big_b;
  logic       x1_b_less;
  logic       x1_bp_allowed;
  compare_t   x1_h;
  clamp_t     x1_clamp;
  logic [1:0] x1_flag_bits;

  always_ff @(posedge clk) begin
    x1_m <= x0_m;
    x1_b <= x0_b;
    x1_h <= x0_h;
    x1_big_m <= x0_big_m;
    x1_big_b <= x0_big_b;
    x1_b_less <= x0_b_less;
    x1_bp_allowed <= bp_allowed_x0;
    x1_clamp <= x0_clamp;
  end

  // flag bits of a prediction-mode group held from T+5 to X1
  logic [1:0] flag_delay;

  always_ff @(posedge clk) begin
    flag_delay <= flag_bits_t;
    x1_flag_bits <= flag_delay;
  end

  // X1: decision and the next QP
  logic     x1_slice;
  logic     x1_ich;
  logic     x1_bp;
  compare_t x1_p;
  qp_pair_t x1_qp;
  logic [4:0] x1_moved [3];

  // The slice's QP register holds from T-1 to the next group's T-1, so X1 reads it again.
  assign x1_slice = sched[K_X1 + 1];
  assign x1_moved[0] = qp_reg[x1_slice];
  assign x1_moved[1] = qp_reg[x1_slice] + 5'd1;
  assign x1_moved[2] = qp_reg[x1_slice] - 5'd1;

  always_comb begin
    x1_ich = ich_ok && x1_big_m && (!x1_bp_allowed || x1_big_b);
    x1_bp = !x1_ich && x1_bp_allowed && x1_b_less;
    x1_p = x1_ich ? x1_h : (x1_bp ? x1_b : x1_m);
    x1_qp = select_qp(x1_p, x1_clamp, x1_moved, cfg_flatness_qp);
  end

  // The first group of a frame loads its QP at T-2, after the previous group's X1 (which it
  // overrides when both fall in one cycle), so T-1 reads registers only.
  localparam int K_INIT = TOFF - 2;

  logic init_slice;
  assign init_slice = sched[K_INIT + 1];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (act(sched, K_INIT) && frame_first_t && (init_slice == 1'(s))) begin
        qp_plain[s] <= first_qp_plain;
        qp_flat[s] <= first_qp_flat;
      end else if (act(sched, K_X1) && (x1_slice == 1'(s))) begin
        qp_plain[s] <= x1_qp.plain;
        qp_flat[s] <= x1_qp.flat;
      end
    end
  end

  always_ff @(posedge clk) begin
    ich <= x1_ich;
    bp <= x1_bp;
    if (x1_ich) begin
      group_bits <= 8'(x1_flag_bits) - 8'(x1_bp_allowed) + 8'(3 * ICH_IDX_BITS);
    end else begin
      group_bits <= 8'(x1_flag_bits) + (x1_bp ? bp_unit_sum : unit_sum);
    end
    group_pad <= x1_p.pad;
  end

  // X2: state update with this group's size
  logic [8:0] x2_spent;

  assign x2_spent = {1'b0, group_bits} + (group_pad ? 9'd48 : 9'd0);

  // Each slice's state takes its drain, offset step, budget margin and pixel count at PC0 and
  // its size at X2. Nothing else reads it in between, and the slice's next PC0 comes after X2.
  // A frame's first group loads the initial state at T-1 (K_START), after the previous group's
  // X2 (which it overrides when both fall in one cycle). The wide fields sit behind clock gates.
  for (genvar s = 0; s < 2; s++) begin : g_state
    logic               buffer_clk;
    logic               offset_clk;
    logic               remaining_clk;
    logic signed [25:0] buffer_q;
    logic signed [25:0] offset_q;
    logic signed [29:0] remaining_q;

    clock_gate u_buffer_gate (
      .clk     (clk),
      .en      (start_load[0][s] || pc0_load[0][s] || x2_load_buffer[s]),
      .test_en (test_en),
      .gclk    (buffer_clk)
    );

    clock_gate u_offset_gate (
      .clk     (clk),
      .en      (start_load[1][s] || pc0_load[1][s]),
      .test_en (test_en),
      .gclk    (offset_clk)
    );

    clock_gate u_remaining_gate (
      .clk     (clk),
      .en      (start_load[2][s] || pc0_load[2][s] || x2_load_remaining[s]),
      .test_en (test_en),
      .gclk    (remaining_clk)
    );

    always_ff @(posedge buffer_clk) begin
      if (start_load[0][s]) begin
        buffer_q <= '0;
      end else if (pc0_load[0][s]) begin
        buffer_q <= pc0_buffer - $signed({16'd0, pc0_drain});
      end else begin
        buffer_q <= buffer_q + $signed({13'd0, x2_spent, 4'd0});
      end
    end

    always_ff @(posedge offset_clk) begin
      if (start_load[1][s]) begin
        offset_q <= $signed({9'd0, cfg_initial_offset, 4'd0});
      end else begin
        offset_q <= pc0_offset + pc0_delta;
      end
    end

    always_ff @(posedge remaining_clk) begin
      if (start_load[2][s]) begin
        remaining_q <= remaining_first;
      end else if (pc0_load[2][s]) begin
        remaining_q <= pc0_remaining + MAX_GROUP;
      end else begin
        remaining_q <= remaining_q - $signed({21'd0, x2_spent});
      end
    end

    assign buffer16[s] = buffer_q;
    assign offset16[s] = offset_q;
    assign remaining[s] = remaining_q;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (start_load[3][s]) begin
        pixels[s] <= 11'd0;
        drain_next[s] <= 11'd3 > {1'b0, cfg_initial_xmit_delay};
      end else if (pc0_load[3][s]) begin
        pixels[s] <= (pc0_pixels > 11'd1023) ? pc0_pixels : (pc0_pixels + 11'd3);
        drain_next[s] <= pc0_pixels + 11'd6 > {1'b0, cfg_initial_xmit_delay};
      end
    end
  end

endmodule
