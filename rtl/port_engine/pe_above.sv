// Above-line window of both slices: previous-line reads, filtered values, QP blends and write-back.
// Each group reads the previous line's pixels x0+1 to x0+3 (and pixel 0 at a line start) in the
// slots of its own slice, so the returned values arrive in x order and the filter runs on them as
// they come. The reads are timed so that d leaves the filter just as it is blended and e just as
// it is needed, which leaves only b and c to be stored. The blend limit depends on the group's
// QP, which is final only one cycle before the group's first pixel, so each value's saturation
// level is prepared beforehand and the blend is a compare, a select and one add.
module pe_above
  import dsc_pkg::*;
#(
  parameter int TOFF = 18,
  parameter int SCHED_LEN = 34
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic [SCHED_LEN-1:0] sched,
  input  logic [9:0]           slice_width,

  // group position at pre-issue (valid from stage 0 to 8)
  input  logic [9:0]           front_x0,
  input  logic                 front_line_first,
  input  logic                 front_first_line,

  // line start of the group at the first return (stages 8 to 15)
  input  logic                 return_line_first,

  // QP of the group at the blend stage (T-1)
  input  logic [4:0]           blend_qp,

  // line-buffer read port
  output logic                 lb_rd_valid,
  output logic                 lb_rd_slice,
  output logic [9:0]           lb_rd_addr,
  input  logic [31:0]          lb_rd_data,

  // blended above values: b, c, d at T, e at T+2 in the register of c; raw pixel 0 at T-1
  output logic [32:0]          above_b,
  output logic [32:0]          above_c,
  output logic [32:0]          above_d,
  output logic [31:0]          above_line_start,

  // write-back: position loaded at X2 (T+8), pixels of each slice's last group from X2+1 on
  input  logic                 wb_load,
  input  logic                 wb_slice,
  input  logic [9:0]           wb_x0,
  input  logic [95:0]          wb_pixels_a,
  input  logic [95:0]          wb_pixels_b,
  output logic                 lb_wr_valid,
  output logic                 lb_wr_slice,
  output logic [9:0]           lb_wr_addr,
  output logic [31:0]          lb_wr_data
);

  localparam int RT = LB_READ_LATENCY + 1;
  localparam int K_RET0 = RT + 1;
  localparam int K_BLEND = TOFF - 1;
  localparam int K_WB = TOFF + 9;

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

  // stage activity, A at offset k and B one cycle later
  function automatic logic act(input logic [SCHED_LEN-1:0] s, input int k);
    act = s[k] | s[k+1];
  endfunction

  // read requests
  logic        rd_any;
  logic        rd_is_start;
  logic [1:0]  rd_step;
  logic [10:0] rd_x;

  always_comb begin
    rd_is_start = act(sched, 0) && front_line_first;
    rd_step = 2'd0;
    if (act(sched, 2)) begin
      rd_step = 2'd1;
    end else if (act(sched, 5)) begin
      rd_step = 2'd2;
    end else if (act(sched, 7)) begin
      rd_step = 2'd3;
    end
    rd_any = !front_first_line && (rd_is_start || (rd_step != 2'd0));
    rd_x = rd_is_start ? 11'd0 : ({1'b0, front_x0} + {9'd0, rd_step});
    if (rd_x > {1'b0, slice_width} - 11'd1) begin
      rd_x = {1'b0, slice_width} - 11'd1;
    end
  end

  // The partition registers the request at its pins, so it leaves here unregistered and the
  // data is back LB_READ_LATENCY + 1 cycles later.
  assign lb_rd_valid = rst_n && rd_any;
  assign lb_rd_slice = sched[1] | sched[3] | sched[6] | sched[8];
  assign lb_rd_addr = rd_x[9:0];

  // returned data, one cycle after it arrives
  logic [31:0] return_data;
  logic        return_start;
  logic        return_slice;
  logic        return_any;

  always_ff @(posedge clk) begin
    return_data <= lb_rd_data;
  end

  assign return_start = act(sched, K_RET0) && return_line_first;
  assign return_any = act(sched, K_RET0 + 2) || act(sched, K_RET0 + 5) || act(sched, K_RET0 + 7);
  assign return_slice = sched[K_RET0 + 1] | sched[K_RET0 + 3] | sched[K_RET0 + 6] | sched[K_RET0 + 8];

  // Per-slice filter taps, tap1 the previous value and tap2 the one before, each slice's pair
  // behind its own clock gate.
  logic [31:0] tap1 [2];
  logic [31:0] tap2 [2];

  for (genvar sl = 0; sl < 2; sl++) begin : g_taps
    logic        taps_clk;
    logic [31:0] tap1_q;
    logic [31:0] tap2_q;

    clock_gate u_taps_gate (
      .clk     (clk),
      .en      ((return_start || return_any) && (return_slice == 1'(sl))),
      .test_en (test_en),
      .gclk    (taps_clk)
    );

    always_ff @(posedge taps_clk) begin
      tap1_q <= return_data;
      tap2_q <= return_start ? return_data : tap1_q;
    end

    assign tap1[sl] = tap1_q;
    assign tap2[sl] = tap2_q;
  end

  // filter: F = (left + 2 mid + right + 2) >> 2 at the middle tap
  logic [10:0]        filter_a [3];
  logic [10:0]        filter_f [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [12:0] sum;
      sum = {2'b00, component(tap2[return_slice], c)}
          + {1'b0, component(tap1[return_slice], c), 1'b0}
          + {2'b00, component(return_data, c)}
          + 13'd2;
      filter_a[c] = component(tap1[return_slice], c);
      filter_f[c] = sum[12:2];
    end
  end

  logic [10:0]        fd_a [3];
  logic [10:0]        fd_f [3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      fd_a[c] <= filter_a[c];
      fd_f[c] <= filter_f[c];
    end
  end

  // Saturation level: |D| > L(j) holds exactly for the levels j below 'level', with L(0) = 0 and
  // L(j) = 2^(j-1), so the blend compares the level with ql instead of storing a flag per level.
  typedef struct packed {
    logic [10:0] a;
    logic [10:0] f;
    logic [3:0]  level;
    logic        negative;
  } above_t;

  above_t flags_next [3];
  above_t flags_q [3];

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [11:0] d;
      logic [11:0] magnitude;
      d = {1'b0, fd_f[c]} - {1'b0, fd_a[c]};
      magnitude = d[11] ? 12'(-d) : d;
      flags_next[c].a = fd_a[c];
      flags_next[c].f = fd_f[c];
      flags_next[c].negative = d[11];
      flags_next[c].level = (magnitude != 12'd0) ? 4'd1 : 4'd0;
      for (int j = 1; j < 11; j++) begin
        if (magnitude > (12'd1 << (j - 1))) begin
          flags_next[c].level = 4'(j + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      flags_q[c] <= flags_next[c];
    end
  end

  // flags by position: b at T-4, d at T-1, e at T+1; c is the previous group's e
  localparam int K_FLAG_B = K_RET0 + 4;
  localparam int K_FLAG_E = K_RET0 + 9;

  above_t pos_b [2][3];
  above_t pos_c [2][3];

  // Each slice's b and c positions sit behind clock gates. A line start of the next group can
  // fall in the cycle that stores e of a group that ends the line above, so the line start wins:
  // its c is pixel 0 and the old e is never used.
  logic [1:0] load_b;
  logic [1:0] load_c;
  logic [1:0] load_start;

  pe_code_select #(.WIDTH(6)) u_load (
    .clk   (clk),
    .rst_n (rst_n),
    .next  ({sched[K_FLAG_B], sched[K_FLAG_B - 1], sched[K_FLAG_E], sched[K_FLAG_E - 1],
             sched[K_RET0] && return_line_first, sched[K_RET0 - 1] && return_line_first}),
    .q     ({load_b, load_c, load_start})
  );

  for (genvar sl = 0; sl < 2; sl++) begin : g_positions
    logic             b_clk;
    logic             c_clk;
    above_t [2:0]     b_q;
    above_t [2:0]     c_q;

    clock_gate u_b_gate (
      .clk     (clk),
      .en      (load_b[sl]),
      .test_en (test_en),
      .gclk    (b_clk)
    );

    clock_gate u_c_gate (
      .clk     (clk),
      .en      (load_c[sl] || load_start[sl]),
      .test_en (test_en),
      .gclk    (c_clk)
    );

    always_ff @(posedge b_clk) begin
      for (int c = 0; c < 3; c++) begin
        b_q[c] <= flags_q[c];
      end
    end

    always_ff @(posedge c_clk) begin
      for (int c = 0; c < 3; c++) begin
        if (load_start[sl]) begin
          c_q[c].a <= component(return_data, c);
          c_q[c].f <= component(return_data, c);
          c_q[c].level <= 4'd0;
          c_q[c].negative <= 1'b0;
        end else begin
          c_q[c] <= flags_q[c];
        end
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_component
      assign pos_b[sl][c] = b_q[c];
      assign pos_c[sl][c] = c_q[c];
    end
  end

  // blend: A + clamp(F - A, -L, L), with -L decoded straight from ql as the bits from ql - 1 up
  function automatic logic [10:0] blend(input above_t p, input logic [3:0] ql);
    logic [10:0] step;
    for (int j = 0; j < 11; j++) begin
      step[j] = (ql != 4'd0) && (p.negative ? (4'(j + 1) >= ql) : (4'(j + 1) == ql));
    end
    blend = (ql < p.level) ? (p.a + step) : p.f;
  endfunction

  // slice of the blend stage, one register for each position and component; the c blend takes
  // e straight from the filter at T+1 and T+2
  logic [2:0] pick_b;
  logic [2:0] pick_c;
  logic [2:0] pick_e;
  logic       pick_start;

  for (genvar c = 0; c < 3; c++) begin : g_blend_pick
    pe_code_select u_pick_b (
      .clk   (clk),
      .rst_n (1'b1),
      .next  (sched[K_BLEND]),
      .q     (pick_b[c])
    );

    pe_code_select u_pick_c (
      .clk   (clk),
      .rst_n (1'b1),
      .next  (sched[K_BLEND]),
      .q     (pick_c[c])
    );

    pe_code_select u_pick_e (
      .clk   (clk),
      .rst_n (1'b1),
      .next  (sched[K_BLEND + 1] | sched[K_BLEND + 2]),
      .q     (pick_e[c])
    );
  end

  pe_code_select u_pick_start (
    .clk   (clk),
    .rst_n (1'b1),
    .next  (sched[K_BLEND]),
    .q     (pick_start)
  );

  // QP level of the slice two cycles after its blend stage, for e
  logic [3:0] ql_delay [2][3];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      ql_delay[0][c] <= qlevel(blend_qp, c);
      ql_delay[1][c] <= ql_delay[0][c];
    end
  end

  // The c position read here at T-1 was written by the same slice's previous group at its T+1,
  // so this group's own e never reaches it. Slice A's d leaves the filter at T-1 and slice B's
  // at T, each in its own blend cycle.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      above_t     c_or_e;
      logic [3:0] c_or_e_ql;
      c_or_e = pick_e[c] ? flags_q[c] : pos_c[pick_c[c]][c];
      c_or_e_ql = pick_e[c] ? ql_delay[1][c] : qlevel(blend_qp, c);
      above_b[11*c +: 11] <= blend(pos_b[pick_b[c]][c], qlevel(blend_qp, c));
      above_c[11*c +: 11] <= blend(c_or_e, c_or_e_ql);
      above_d[11*c +: 11] <= blend(flags_q[c], qlevel(blend_qp, c));
    end
  end

  // Raw pixel 0 of the previous line at T-1, for the left value at a line start. At a line
  // start the c position holds it unfiltered until the group's own e replaces it at T+1.
  assign above_line_start = {pos_c[pick_start][0].a[9:0], pos_c[pick_start][1].a, pos_c[pick_start][2].a};

  // write-back: pixel k of slice A at T+9+2k, slice B one cycle later
  logic [9:0]  wb_x [2];

  always_ff @(posedge clk) begin
    if (wb_load) begin
      wb_x[wb_slice] <= wb_x0;
    end
  end

  logic       wr_any;
  logic       wr_slice;
  logic [1:0] wr_k;

  always_comb begin
    wr_any = act(sched, K_WB) || act(sched, K_WB + 2) || act(sched, K_WB + 4);
    wr_slice = sched[K_WB + 1] | sched[K_WB + 3] | sched[K_WB + 5];
    wr_k = 2'd0;
    if (act(sched, K_WB + 2)) begin
      wr_k = 2'd1;
    end else if (act(sched, K_WB + 4)) begin
      wr_k = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lb_wr_valid <= 1'b0;
    end else begin
      lb_wr_valid <= wr_any;
    end
  end

  always_ff @(posedge clk) begin
    lb_wr_slice <= wr_slice;
    lb_wr_addr <= wb_x[wr_slice] + {8'd0, wr_k};
    lb_wr_data <= wr_slice ? wb_pixels_b[32*wr_k +: 32] : wb_pixels_a[32*wr_k +: 32];
  end

endmodule
