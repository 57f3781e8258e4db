// Coding pipeline of one port: both slices from colour conversion to the group records.
// Pixels are converted and kept in a buffer of seven groups per slice; a group is started once
// its whole supergroup is in, because the group's QP needs the supergroup's flatness. From its
// start (pre-issue, P) every group of slice A runs on a fixed schedule and slice B follows one
// cycle behind: previous-line reads at P..P+8, prediction of pixel k at T+2k with T = P+18,
// quantization one cycle later, sizes and decision at X0..X2 = T+6..T+8, the record at T+9 and
// the write-back on the pins' side at T+10, T+12 and T+14. Groups start at least nine cycles apart.
module pe_code
  import dsc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          abort,
  input  logic          test_en,

  // pixels
  input  logic          px_valid,
  input  logic          px_slice,
  input  logic [29:0]   px_rgb,
  input  logic [9:0]    px_x,
  input  logic [11:0]   px_y,
  output logic          line_hold,
  output logic          code_idle,

  // active parameters
  input  logic [9:0]    cfg_slice_width,
  input  logic [11:0]   cfg_slice_height,
  input  logic [7:0]    cfg_bpp16,
  input  logic [10:0]   cfg_chunk_size,
  input  logic [9:0]    cfg_initial_xmit_delay,
  input  logic [12:0]   cfg_initial_offset,
  input  logic [12:0]   cfg_rc_model_size,
  input  logic [4:0]    cfg_first_line_bpg_offset,
  input  logic [11:0]   cfg_nfl_bpg_offset,
  input  logic [12:0]   cfg_final_offset,
  input  logic [4:0]    cfg_initial_qp,
  input  logic [4:0]    cfg_flatness_qp,
  input  logic [10:0]   cfg_flatness_thresh,
  input  logic [3:0]    cfg_tgt_hi,
  input  logic [3:0]    cfg_tgt_lo,
  input  logic [111:0]  cfg_rc_buf_thresh,
  input  logic [239:0]  cfg_rc_range,
  input  logic          cfg_bp_enable,

  // line buffer
  output logic          lb_rd_valid,
  output logic          lb_rd_slice,
  output logic [9:0]    lb_rd_addr,
  input  logic [31:0]   lb_rd_data,
  output logic          lb_wr_valid,
  output logic          lb_wr_slice,
  output logic [9:0]    lb_wr_addr,
  output logic [31:0]   lb_wr_data,

  // group records
  output logic          grp_valid,
  output logic          grp_slice,
  output logic          grp_sg_first,
  output logic          grp_flat,
  output logic          grp_ich,
  output logic          grp_bp,
  output logic          grp_bp_allowed,
  output logic [14:0]   grp_idx,
  output logic [11:0]   grp_ps,
  output logic [11:0]   grp_cs,
  output logic [11:0]   grp_n,
  output logic [98:0]   grp_q,
  output logic [7:0]    grp_bits,
  output logic          grp_pad,
  output logic          grp_last,
  output logic [11:0]   grp_y,
  output logic [9:0]    grp_x0
);

  localparam int RT = LB_READ_LATENCY + 1;
  localparam int TOFF = RT + 9;
  localparam int SCHED_LEN = TOFF + 19;
  localparam int K_X2 = TOFF + 8;
  localparam int SLOTS = 7;

  logic flush;
  assign flush = !rst_n || abort;

  logic run_n;
  assign run_n = !flush;

  // input register and position in group and supergroup; slice B's pixel follows slice A's of
  // the same word, so B takes A's position and the counters advance after B
  logic        in_valid;
  logic        in_slice;
  logic [29:0] in_rgb;
  logic [1:0]  in_group_pos;
  logic [3:0]  in_sg_pos;
  logic [1:0]  next_group_pos;
  logic [3:0]  next_sg_pos;

  always_ff @(posedge clk) begin
    if (flush) begin
      in_valid <= 1'b0;
      next_group_pos <= 2'd0;
      next_sg_pos <= 4'd0;
    end else begin
      in_valid <= px_valid;
      if (in_valid && in_slice) begin
        next_group_pos <= (in_group_pos == 2'd2) ? 2'd0 : (in_group_pos + 2'd1);
        next_sg_pos <= (in_sg_pos == 4'd11) ? 4'd0 : (in_sg_pos + 4'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    in_slice <= px_slice;
    in_rgb <= px_rgb;
    if (px_valid && !px_slice) begin
      in_group_pos <= (px_x == 10'd0) ? 2'd0 : next_group_pos;
      in_sg_pos <= (px_x == 10'd0) ? 4'd0 : next_sg_pos;
    end
  end

  // colour conversion, two stages
  logic [31:0] csc_ycocg;
  logic        csc_valid [2];
  logic        csc_slice [2];
  logic [1:0]  csc_group_pos [2];
  logic [3:0]  csc_sg_pos [2];

  pe_csc u_csc (
    .clk   (clk),
    .rgb   (in_rgb),
    .ycocg (csc_ycocg)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      csc_valid[0] <= 1'b0;
      csc_valid[1] <= 1'b0;
    end else begin
      csc_valid[0] <= in_valid;
      csc_valid[1] <= csc_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    csc_slice[0] <= in_slice;
    csc_slice[1] <= csc_slice[0];
    csc_group_pos[0] <= in_group_pos;
    csc_group_pos[1] <= csc_group_pos[0];
    csc_sg_pos[0] <= in_sg_pos;
    csc_sg_pos[1] <= csc_sg_pos[0];
  end

  // pixel buffer: seven groups of three pixels per slice
  logic [31:0] orig_mem [2][SLOTS][3];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic        store_valid;
  logic        store_slice;
  logic [1:0]  store_group_pos;
  logic [3:0]  store_sg_pos;
  logic [31:0] store_pixel;

  assign store_valid = csc_valid[1];
  assign store_slice = csc_slice[1];
  assign store_group_pos = csc_group_pos[1];
  assign store_sg_pos = csc_sg_pos[1];
  assign store_pixel = csc_ycocg;

  // Every pixel of the buffer sits behind a clock gate of its own, because enabled flops would
  // cost a multiplexer per bit.
  for (genvar s = 0; s < 2; s++) begin : g_buffer_slice
    for (genvar w = 0; w < SLOTS; w++) begin : g_buffer_slot
      for (genvar k = 0; k < 3; k++) begin : g_buffer_pixel
        logic pixel_clk;

        clock_gate u_pixel_gate (
          .clk     (clk),
          .en      (store_valid && (store_slice == 1'(s)) && (write_slot == 3'(w)) && (store_group_pos == 2'(k))),
          .test_en (test_en),
          .gclk    (pixel_clk)
        );

        logic [31:0] pixel_q;

        always_ff @(posedge pixel_clk) begin
          pixel_q <= store_pixel;
        end

        assign orig_mem[s][w][k] = pixel_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      write_slot <= 3'd0;
    end else if (store_valid && store_slice && (store_group_pos == 2'd2)) begin
      write_slot <= (write_slot == 3'(SLOTS - 1)) ? 3'd0 : (write_slot + 3'd1);
    end
  end

  // flatness: running minimum and maximum over the supergroup
  logic [10:0] flat_min [2][3];
  logic [10:0] flat_max [2][3];
  logic        flat_check;
  logic        flat_check_slice;
  logic        flat_result;
  logic        flat_done;
  logic        flat_done_slice;

  function automatic logic [10:0] component(input logic [31:0] pixel, input int c);
    case (c)
      0: component = {1'b0, pixel[31:22]};
      1: component = pixel[21:11];
      default: component = pixel[10:0];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (store_valid) begin
      for (int c = 0; c < 3; c++) begin
        logic [10:0] v;
        v = component(store_pixel, c);
        if ((store_sg_pos == 4'd0) || (v < flat_min[store_slice][c])) begin
          flat_min[store_slice][c] <= v;
        end
        if ((store_sg_pos == 4'd0) || (v > flat_max[store_slice][c])) begin
          flat_max[store_slice][c] <= v;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      flat_check <= 1'b0;
      flat_done <= 1'b0;
    end else begin
      flat_check <= store_valid && (store_sg_pos == 4'd11);
      flat_done <= flat_check;
    end
  end

  always_ff @(posedge clk) begin
    flat_check_slice <= store_slice;
    flat_done_slice <= flat_check_slice;
    flat_result <= ((flat_max[flat_check_slice][0] - flat_min[flat_check_slice][0]) <= cfg_flatness_thresh)
                && ((flat_max[flat_check_slice][1] - flat_min[flat_check_slice][1]) <= cfg_flatness_thresh)
                && ((flat_max[flat_check_slice][2] - flat_min[flat_check_slice][2]) <= cfg_flatness_thresh);
  end

  // schedule: sched[k] is set k cycles after slice A's group was started
  logic [SCHED_LEN-1:0] sched;
  logic                 issue;

  always_ff @(posedge clk) begin
    if (flush) begin
      sched <= '0;
    end else begin
      sched <= {sched[SCHED_LEN-2:0], issue};
    end
  end

  // group position of the next start
  logic [9:0]  front_x0;
  logic [11:0] front_y;
  logic [1:0]  front_group_in_sg;
  logic [2:0]  sg_ready;
  logic [1:0]  lines_open;
  logic [5:0]  buffered;

  typedef struct packed {
    logic [9:0]  x0;
    logic [11:0] y;
    logic        line_first;
    logic        line_last;
    logic        first_line;
    logic        frame_first;
    logic        slice_last;
    logic        sg_first;
    logic        flat_a;
    logic        flat_b;
    logic        bp_allowed;
    logic        parity;
  } context_t;

  context_t front;
  context_t ctx [5];
  logic     front_parity;

  // flatness of complete supergroups per slice, two deep
  logic [1:0] flat_count [2];
  logic       flat_head [2];
  logic       flat_next [2];
  logic       flat_pop;

  always_comb begin
    front.x0 = front_x0;
    front.y = front_y;
    front.line_first = front_x0 == 10'd0;
    front.line_last = front_x0 == cfg_slice_width - 10'd3;
    front.first_line = front_y == 12'd0;
    front.frame_first = (front_x0 == 10'd0) && (front_y == 12'd0);
    front.slice_last = front.line_last && (front_y == cfg_slice_height - 12'd1);
    front.sg_first = front_group_in_sg == 2'd0;
    front.flat_a = flat_head[0];
    front.flat_b = flat_head[1];
    front.bp_allowed = cfg_bp_enable && (front_x0 >= 10'd9);
    front.parity = front_parity;
  end

  assign issue = run_n && (sg_ready != 3'd0) && (sched[7:0] == 8'd0);
  assign flat_pop = issue && (front_group_in_sg == 2'd3);

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int s = 0; s < 2; s++) begin
        flat_count[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic push;
        push = flat_done && (flat_done_slice == 1'(s));
        if (push && flat_pop) begin
          if (flat_count[s] == 2'd1) begin
            flat_head[s] <= flat_result;
          end else begin
            flat_head[s] <= flat_next[s];
            flat_next[s] <= flat_result;
          end
        end else if (push) begin
          if (flat_count[s] == 2'd0) begin
            flat_head[s] <= flat_result;
          end else begin
            flat_next[s] <= flat_result;
          end
          flat_count[s] <= flat_count[s] + 2'd1;
        end else if (flat_pop) begin
          flat_head[s] <= flat_next[s];
          flat_count[s] <= flat_count[s] - 2'd1;
        end
      end
    end
  end

  // complete supergroups waiting (counted when slice B's is complete) and starts
  always_ff @(posedge clk) begin
    if (flush) begin
      sg_ready <= 3'd0;
      front_x0 <= 10'd0;
      front_y <= 12'd0;
      front_group_in_sg <= 2'd0;
      front_parity <= 1'b0;
    end else begin
      sg_ready <= sg_ready + 3'(flat_done && flat_done_slice) - 3'(flat_pop);
      if (issue) begin
        front_group_in_sg <= front_group_in_sg + 2'd1;
        front_parity <= !front_parity;
        if (front.line_last) begin
          front_x0 <= 10'd0;
          front_y <= front.slice_last ? 12'd0 : (front_y + 12'd1);
        end else begin
          front_x0 <= front_x0 + 10'd3;
        end
      end
    end
  end

  // contexts handed down the schedule, one per eight stages, each behind a clock gate
  logic [4:0] ctx_load;

  assign ctx_load = {sched[31], sched[23], sched[15], sched[7], issue};

  for (genvar k = 0; k < 5; k++) begin : g_context
    logic context_clk;

    clock_gate u_context_gate (
      .clk     (clk),
      .en      (ctx_load[k]),
      .test_en (test_en),
      .gclk    (context_clk)
    );

    context_t context_q;

    if (k == 0) begin : g_front
      always_ff @(posedge context_clk) begin
        context_q <= front;
      end
    end else begin : g_next
      always_ff @(posedge context_clk) begin
        context_q <= ctx[k - 1];
      end
    end

    assign ctx[k] = context_q;
  end

  // pixel reads from the buffer: pixel k of slice A at T-3+2k, slice B one cycle later
  localparam int K_READ = TOFF - 3;

  logic        read_any;
  logic [2:0]  next_read_slot;
  logic        read_row [2][SLOTS][3];
  logic [31:0] read_data;
  logic [31:0] orig_read;
  logic [31:0] orig_delay [3];

  // The buffer is read through a one-hot row select, registered a cycle ahead from the
  // schedule, so the read is an AND-OR over the rows instead of a 42-way multiplexer.
  always_comb begin
    read_any = sched[K_READ] | sched[K_READ + 1] | sched[K_READ + 2] | sched[K_READ + 3]
             | sched[K_READ + 4] | sched[K_READ + 5];
    next_read_slot = read_slot;
    if (sched[K_READ + 5]) begin
      next_read_slot = (read_slot == 3'(SLOTS - 1)) ? 3'd0 : (read_slot + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < SLOTS; w++) begin
        for (int k = 0; k < 3; k++) begin
          read_row[s][w][k] <= !flush && sched[K_READ - 1 + 2*k + s] && (next_read_slot == 3'(w));
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < SLOTS; w++) begin
        for (int k = 0; k < 3; k++) begin
          read_data = read_data | (read_row[s][w][k] ? orig_mem[s][w][k] : 32'd0);
        end
      end
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_any),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    orig_read <= read_data;
  end

  always_ff @(posedge clk) begin
    orig_delay[0] <= orig_read;
    orig_delay[1] <= orig_delay[0];
    orig_delay[2] <= orig_delay[1];
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      read_slot <= 3'd0;
    end else if (sched[K_READ + 5]) begin
      read_slot <= (read_slot == 3'(SLOTS - 1)) ? 3'd0 : (read_slot + 3'd1);
    end
  end

  // Narrow slices: the previous line's write-back must reach the line buffer before the next
  // line reads it, which takes longer than a 12-pixel line, so a new line waits for the last
  // group of the line before it to start.
  always_ff @(posedge clk) begin
    if (flush) begin
      lines_open <= 2'd0;
      buffered <= 6'd0;
    end else begin
      lines_open <= lines_open + 2'(px_valid && !px_slice && (px_x == 10'd0))
                  - 2'(issue && front.line_last);
      buffered <= buffered + 6'(store_valid && !store_slice) - (issue ? 6'd3 : 6'd0);
    end
  end

  assign line_hold = (cfg_slice_width == 10'd12) && (lines_open != 2'd0);

  always_ff @(posedge clk) begin
    if (flush) begin
      code_idle <= 1'b0;
    end else begin
      code_idle <= !px_valid && !in_valid && !csc_valid[0] && !csc_valid[1] && !flat_check && !flat_done
                && (sched == '0) && (buffered == 6'd0) && !issue;
    end
  end

  // datapath
  logic [4:0]  blend_qp;
  logic [4:0]  blend_qp_plain;
  logic [4:0]  blend_qp_flat;
  logic        blend_flat;
  logic [4:0]  qp_a;
  logic [4:0]  qp_b;
  logic [32:0] above_b;
  logic [32:0] above_c;
  logic [32:0] above_d;
  logic [31:0] above_line_start;
  logic [31:0] a_used;
  logic [95:0] last_group_a;
  logic [95:0] last_group_b;
  logic [32:0] prediction;
  logic [35:0] magnitude;
  logic [2:0]  negative;
  logic [38:0] residual;
  logic [17:0] units;
  logic [17:0] bp_units;
  logic [7:0]  unit_sum;
  logic [7:0]  bp_unit_sum;
  logic [32:0] bp_prediction;
  logic [35:0] bp_magnitude;
  logic [2:0]  bp_negative;
  logic        ich_ok;
  logic        ich;
  logic        bp;
  logic [95:0] ich_pixels;
  logic [14:0] ich_index;
  logic [7:0]  group_bits;
  logic        group_pad;
  logic [95:0] recon;
  logic [98:0] group_q;
  logic [11:0] group_ps;
  logic [11:0] group_cs;
  logic [11:0] group_n;
  logic        x2_any;
  logic        x2_slice;
  logic [1:0]  flag_bits_t;

  assign x2_any = sched[K_X2] | sched[K_X2 + 1];
  assign x2_slice = sched[K_X2 + 1];
  assign flag_bits_t = 2'd1 + 2'(ctx[2].sg_first) + 2'(ctx[2].bp_allowed);

  pe_above #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_above (
    .clk              (clk),
    .test_en          (test_en),
    .rst_n            (run_n),
    .sched            (sched),
    .slice_width      (cfg_slice_width),
    .front_x0         (ctx[0].x0),
    .front_line_first (ctx[0].line_first),
    .front_first_line (ctx[0].first_line),
    .return_line_first (ctx[1].line_first),
    .blend_qp         (blend_qp),
    .lb_rd_valid      (lb_rd_valid),
    .lb_rd_slice      (lb_rd_slice),
    .lb_rd_addr       (lb_rd_addr),
    .lb_rd_data       (lb_rd_data),
    .above_b          (above_b),
    .above_c          (above_c),
    .above_d          (above_d),
    .above_line_start (above_line_start),
    .wb_load          (x2_any),
    .wb_slice         (x2_slice),
    .wb_x0            (ctx[3].x0),
    .wb_pixels_a      (last_group_a),
    .wb_pixels_b      (last_group_b),
    .lb_wr_valid      (lb_wr_valid),
    .lb_wr_slice      (lb_wr_slice),
    .lb_wr_addr       (lb_wr_addr),
    .lb_wr_data       (lb_wr_data)
  );

  pe_predict #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_predict (
    .clk              (clk),
    .test_en          (test_en),
    .sched            (sched),
    .line_first       (ctx[2].line_first),
    .first_line       (ctx[2].first_line),
    .blend_qp         (blend_qp),
    .a_load           (x2_any),
    .a_slice          (x2_slice),
    .recon            (recon),
    .search_x0        (ctx[3].x0),
    .search_parity    (ctx[3].parity),
    .group_parity     (ctx[2].parity),
    .above_b          (above_b),
    .above_c          (above_c),
    .above_d          (above_d),
    .above_e          (above_c),
    .above_line_start (above_line_start),
    .orig_predict     (orig_delay[1]),
    .orig_prepare     (orig_delay[0]),
    .residual         (residual),
    .a_used           (a_used),
    .last_group_a     (last_group_a),
    .last_group_b     (last_group_b),
    .prediction       (prediction),
    .magnitude        (magnitude),
    .negative         (negative),
    .bp_prediction    (bp_prediction),
    .bp_magnitude     (bp_magnitude),
    .bp_negative      (bp_negative)
  );

  pe_quant #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_quant (
    .clk           (clk),
    .rst_n         (run_n),
    .test_en       (test_en),
    .sched         (sched),
    .line_first_t1 (ctx[2].line_first),
    .line_last_x2  (ctx[3].line_last),
    .qp_a          (qp_a),
    .qp_b          (qp_b),
    .prediction    (prediction),
    .magnitude     (magnitude),
    .negative      (negative),
    .bp_prediction (bp_prediction),
    .bp_magnitude  (bp_magnitude),
    .bp_negative   (bp_negative),
    .a_used        (a_used),
    .orig_midpoint (orig_delay[2]),
    .residual      (residual),
    .units         (units),
    .bp_units      (bp_units),
    .unit_sum      (unit_sum),
    .bp_unit_sum   (bp_unit_sum),
    .ich           (ich),
    .bp            (bp),
    .ich_pixels    (ich_pixels),
    .recon         (recon),
    .group_q       (group_q),
    .group_ps      (group_ps),
    .group_cs      (group_cs),
    .group_n       (group_n)
  );

  pe_history #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_history (
    .clk           (clk),
    .rst_n         (run_n),
    .test_en       (test_en),
    .sched         (sched),
    .line_last_x2  (ctx[3].line_last),
    .qp_a          (qp_a),
    .qp_b          (qp_b),
    .orig_search   (orig_delay[1]),
    .ich_ok        (ich_ok),
    .ich_pixels    (ich_pixels),
    .ich_index     (ich_index),
    .update_pixels (recon)
  );

  pe_ratectl #(
    .TOFF      (TOFF),
    .SCHED_LEN (SCHED_LEN)
  ) u_ratectl (
    .clk                       (clk),
    .rst_n                     (run_n),
    .test_en                   (test_en),
    .sched                     (sched),
    .cfg_slice_width           (cfg_slice_width),
    .cfg_slice_height          (cfg_slice_height),
    .cfg_bpp16                 (cfg_bpp16),
    .cfg_chunk_size            (cfg_chunk_size),
    .cfg_initial_xmit_delay    (cfg_initial_xmit_delay),
    .cfg_initial_offset        (cfg_initial_offset),
    .cfg_rc_model_size         (cfg_rc_model_size),
    .cfg_first_line_bpg_offset (cfg_first_line_bpg_offset),
    .cfg_nfl_bpg_offset        (cfg_nfl_bpg_offset),
    .cfg_final_offset          (cfg_final_offset),
    .cfg_initial_qp            (cfg_initial_qp),
    .cfg_flatness_qp           (cfg_flatness_qp),
    .cfg_tgt_hi                (cfg_tgt_hi),
    .cfg_tgt_lo                (cfg_tgt_lo),
    .cfg_rc_buf_thresh         (cfg_rc_buf_thresh),
    .cfg_rc_range              (cfg_rc_range),
    .frame_first_p             (ctx[0].frame_first),
    .frame_first_t             (ctx[2].frame_first),
    .flat_a_t                  (ctx[2].flat_a),
    .flat_b_t                  (ctx[2].flat_b),
    .first_line_t              (ctx[2].first_line),
    .flag_bits_t               (flag_bits_t),
    .blend_qp_plain            (blend_qp_plain),
    .blend_qp_flat             (blend_qp_flat),
    .blend_flat                (blend_flat),
    .blend_qp                  (blend_qp),
    .qp_a                      (qp_a),
    .qp_b                      (qp_b),
    .bp_allowed_x0             (ctx[3].bp_allowed),
    .units                     (units),
    .bp_units                  (bp_units),
    .unit_sum                  (unit_sum),
    .bp_unit_sum               (bp_unit_sum),
    .ich_ok                    (ich_ok),
    .ich                       (ich),
    .bp                        (bp),
    .group_bits                (group_bits),
    .group_pad                 (group_pad)
  );

  // group record
  always_ff @(posedge clk) begin
    if (flush) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= x2_any;
    end
  end

  always_ff @(posedge clk) begin
    grp_slice <= x2_slice;
    grp_sg_first <= ctx[3].sg_first;
    grp_flat <= x2_slice ? ctx[3].flat_b : ctx[3].flat_a;
    grp_ich <= ich;
    grp_bp <= bp;
    grp_bp_allowed <= ctx[3].bp_allowed;
    grp_idx <= ich_index;
    grp_ps <= group_ps;
    grp_cs <= group_cs;
    grp_n <= group_n;
    grp_q <= group_q;
    grp_bits <= group_bits;
    grp_pad <= group_pad;
    grp_last <= ctx[3].slice_last;
    grp_y <= ctx[3].y;
    grp_x0 <= ctx[3].x0;
  end

endmodule
