// Slice streams of the port, from group records to the PHY pins.
// Each slice has its decoder model, entropy coder and rate buffer on clk_core, and the
// transmitter reads both rate buffers on tx_clk. Line releases and frame descriptors cross
// to tx_clk beside the rate-buffer pointers, and the link controller resets both sides of
// every crossing together on a core reset, a transmit reset or an abort. An abort resets the
// coding side at once, but the flush waits until the transmitter has sent the frames that
// the port had finished before the abort.
module pe_stream_path
  import dsc_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        abort,
  input  logic        test_en,
  input  logic        frame_start,
  input  logic        release_line,
  input  logic [10:0] cfg_chunk_size,
  input  logic [11:0] cfg_slice_height,
  input  logic [12:0] cfg_release_threshold,
  input  logic [22:0] cfg_slice_bytes,
  input  logic        cfg_slice_bytes_ready,
  input  logic        grp_valid,
  input  logic        grp_slice,
  input  logic        grp_sg_first,
  input  logic        grp_flat,
  input  logic        grp_ich,
  input  logic        grp_bp,
  input  logic        grp_bp_allowed,
  input  logic [14:0] grp_idx,
  input  logic [11:0] grp_ps,
  input  logic [11:0] grp_cs,
  input  logic [11:0] grp_n,
  input  logic [98:0] grp_q,
  input  logic        grp_pad,
  input  logic        grp_last,
  output logic [7:0]  free_slots_a,
  output logic [7:0]  free_slots_b,
  output logic        group_retired,
  output logic [1:0]  mark,
  output logic        stream_idle,
  output logic        busy,
  output logic        stream_error,
  output logic        tx_reset_error,
  input  logic        tx_clk,
  input  logic        rst_tx_pin_n,
  input  logic        test_mode,
  output logic [15:0] phy_data,
  output logic [1:0]  phy_ctrl,
  output logic        fwd_clk
);

  logic        tx_rst_n;
  logic        link_up;
  logic        stream_rst_n;
  logic        link_busy;
  logic        flush;

  // abort drain
  logic        drain;
  logic        drain_all;
  logic        drain_drop_last;
  logic        drain_all_tx;
  logic        drain_drop_last_tx;
  logic        drain_done;
  logic        drain_done_core;
  logic [7:0]  lines_unsent;
  logic        tail_pending;
  logic [2:0]  frames_written;
  logic [2:0]  frames_begun;

  // per slice, [0] slice A and [1] slice B
  logic [1:0]  slice_grp_valid;
  logic [2:0]  reserve_count [2];
  logic [7:0]  reserve_ptr [2];
  logic [7:0]  free_slots [2];
  logic [1:0]  drained;
  logic [5:0]  slot_valid;
  logic [41:0] slot_index;
  logic [5:0]  slot_cut;
  logic [5:0]  slot_pop;
  logic [1:0]  pad_valid;
  logic [6:0]  pad_slot [2];
  logic [1:0]  pad_ready;
  logic [1:0]  flush_done;
  logic [22:0] stream_bytes [2];
  logic [1:0]  stream_complete;
  logic [1:0]  stream_done;
  logic [1:0]  retired;
  logic [1:0]  too_long;
  logic [1:0]  overflow;
  logic [1:0]  ent_wr_valid;
  logic        entropy_wr_valid;
  logic        entropy_wr_slice;
  logic [6:0]  entropy_wr_slot;
  logic [47:0] entropy_wr_data;
  logic        frame_open;
  logic [11:0] released_line;
  logic [1:0]  held_sg_first;
  logic [1:0]  held_ich;
  logic [1:0]  held_bp_allowed;
  logic [23:0] held_ps;
  logic [23:0] held_cs;
  logic [23:0] held_n;
  logic [1:0]  held_last;

  // release count and frame descriptors into tx_clk
  logic [7:0]  release_count;
  logic [7:0]  release_count_tx;
  logic [7:0]  lines_sent;
  logic [7:0]  lines_sent_core;
  logic        desc_full;
  logic        desc_valid;
  logic [22:0] desc_data;
  logic        desc_pop;

  // transmit side
  logic [3:0]  consume;
  logic [1:0]  skip;
  logic [1:0]  have_one;
  logic [1:0]  have_two;
  logic [15:0] byte_first;
  logic [15:0] byte_second;

  pe_stream_link u_link (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .flush          (flush),
    .busy           (link_busy),
    .tx_clk         (tx_clk),
    .rst_tx_pin_n   (rst_tx_pin_n),
    .test_mode      (test_mode),
    .link_up        (link_up),
    .tx_reset_error (tx_reset_error),
    .tx_rst_n       (tx_rst_n)
  );

  assign stream_rst_n = link_up && !abort && !drain;

  // An abort keeps the rate buffers, the release count and the transmitter until the frames
  // that the port had finished before it are sent. The transmitter is asked to send every
  // frame whose descriptor it has, or all but the last one if the port was still busy, which
  // is the aborted frame. Only one of the two requests rises before the flush, so each crosses
  // as a one-bit count, after the descriptor pointer that it qualifies.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n || !link_up) begin
      drain_all <= 1'b0;
      drain_drop_last <= 1'b0;
    end else if (abort && !drain) begin
      drain_all <= !busy;
      drain_drop_last <= busy;
    end
  end

  assign drain = drain_all || drain_drop_last;

  // Released lines still to be sent, less those of the frame that the abort drops. Once none
  // are left the flush starts, in the cycle after the abort at the earliest. The transmitter's
  // own answer ends the drain as well, which also covers a release that came with no frame.
  assign lines_unsent = release_count - lines_sent_core
                      - ((busy || drain_drop_last) ? released_line[7:0] : 8'd0);

  always_ff @(posedge clk_core) begin
    tail_pending <= (lines_unsent != 8'd0) && !lines_unsent[7];
  end

  assign flush = drain && (drain_done_core || !tail_pending) && link_up;

  pe_stream_ptr_sync #(
    .WIDTH (1)
  ) u_drain_all_sync (
    .src_clk   (clk_core),
    .src_rst_n (link_up),
    .src_count (drain_all),
    .dst_clk   (tx_clk),
    .dst_rst_n (tx_rst_n),
    .dst_count (drain_all_tx)
  );

  pe_stream_ptr_sync #(
    .WIDTH (1)
  ) u_drain_drop_last_sync (
    .src_clk   (clk_core),
    .src_rst_n (link_up),
    .src_count (drain_drop_last),
    .dst_clk   (tx_clk),
    .dst_rst_n (tx_rst_n),
    .dst_count (drain_drop_last_tx)
  );

  pe_stream_ptr_sync #(
    .WIDTH (1)
  ) u_drain_done_sync (
    .src_clk   (tx_clk),
    .src_rst_n (tx_rst_n),
    .src_count (drain_done),
    .dst_clk   (clk_core),
    .dst_rst_n (link_up),
    .dst_count (drain_done_core)
  );

  // frame state towards the chunk scheduler
  assign stream_idle = link_up && !drain && !desc_full && (stream_done == 2'b11) && !frame_open;
  assign free_slots_a = free_slots[0];
  assign free_slots_b = free_slots[1];
  assign group_retired = retired[1];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      stream_error <= 1'b0;
    end else begin
      busy <= frame_start || !((stream_done == 2'b11) && !frame_open);
      stream_error <= (too_long != 2'b00) || (overflow != 2'b00);
    end
  end

  // a transmit reset is an error while a frame is coded or still being sent
  assign link_busy = busy || (drained != 2'b11) || (lines_sent_core != release_count);

  // slice streams
  assign slice_grp_valid[0] = grp_valid && !grp_slice;
  assign slice_grp_valid[1] = grp_valid && grp_slice;

  for (genvar s = 0; s < 2; s++) begin : g_slice
    logic [2:0]  slice_slot_valid;
    logic [20:0] slice_slot_index;
    logic [2:0]  slice_slot_cut;

    pe_ssm u_ssm (
      .clk               (clk_core),
      .rst_n             (stream_rst_n),
      .core_rst_n        (core_rst_n),
      .frame_start       (frame_start),
      .slice_bytes       (cfg_slice_bytes),
      .slice_bytes_ready (cfg_slice_bytes_ready),
      .grp_valid         (slice_grp_valid[s]),
      .grp_pad           (grp_pad),
      .held_sg_first     (held_sg_first[s]),
      .held_ich          (held_ich[s]),
      .held_bp_allowed   (held_bp_allowed[s]),
      .held_ps           (held_ps[12*s +: 12]),
      .held_cs           (held_cs[12*s +: 12]),
      .held_n            (held_n[12*s +: 12]),
      .held_last         (held_last[s]),
      .reserve_ptr       (reserve_ptr[s]),
      .free_slots        (free_slots[s]),
      .reserve_count     (reserve_count[s]),
      .slot_valid        (slice_slot_valid),
      .slot_index        (slice_slot_index),
      .slot_cut          (slice_slot_cut),
      .slot_pop          (slot_pop[3*s +: 3]),
      .pad_valid         (pad_valid[s]),
      .pad_slot          (pad_slot[s]),
      .pad_ready         (pad_ready[s]),
      .flush_done        (flush_done[s]),
      .stream_bytes      (stream_bytes[s]),
      .stream_complete   (stream_complete[s]),
      .stream_done       (stream_done[s]),
      .group_retired     (retired[s]),
      .too_long          (too_long[s]),
      .overflow          (overflow[s])
    );

    assign slot_valid[3*s +: 3] = slice_slot_valid;
    assign slot_index[21*s +: 21] = slice_slot_index;
    assign slot_cut[3*s +: 3] = slice_slot_cut;
    assign ent_wr_valid[s] = entropy_wr_valid && (entropy_wr_slice == s);
  end

  pe_entropy u_entropy (
    .clk            (clk_core),
    .rst_n          (stream_rst_n),
    .core_rst_n     (core_rst_n),
    .test_en        (test_en),
    .frame_start    (frame_start),
    .grp_valid      (grp_valid),
    .grp_slice      (grp_slice),
    .grp_sg_first   (grp_sg_first),
    .grp_flat       (grp_flat),
    .grp_ich        (grp_ich),
    .grp_bp         (grp_bp),
    .grp_bp_allowed (grp_bp_allowed),
    .grp_idx        (grp_idx),
    .grp_ps         (grp_ps),
    .grp_cs         (grp_cs),
    .grp_n          (grp_n),
    .grp_q          (grp_q),
    .grp_last       (grp_last),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_cut       (slot_cut),
    .slot_pop       (slot_pop),
    .wr_valid       (entropy_wr_valid),
    .wr_slice       (entropy_wr_slice),
    .wr_slot        (entropy_wr_slot),
    .wr_data        (entropy_wr_data),
    .flush_done     (flush_done),
    .held_sg_first  (held_sg_first),
    .held_ich       (held_ich),
    .held_bp_allowed (held_bp_allowed),
    .held_ps        (held_ps),
    .held_cs        (held_cs),
    .held_n         (held_n),
    .held_last      (held_last)
  );

  pe_ratebuf u_rb_a (
    .clk_core          (clk_core),
    .rst_core_n        (link_up),
    .test_en           (test_en),
    .abort             (abort),
    .frame_start       (frame_start),
    .chunk_size        (cfg_chunk_size),
    .slice_height      (cfg_slice_height),
    .release_threshold (cfg_release_threshold),
    .reserve_count     (reserve_count[0]),
    .reserve_ptr       (reserve_ptr[0]),
    .free_slots        (free_slots[0]),
    .drained           (drained[0]),
    .ent_wr_valid      (ent_wr_valid[0]),
    .ent_wr_slot       (entropy_wr_slot),
    .ent_wr_data       (entropy_wr_data),
    .pad_valid         (pad_valid[0]),
    .pad_slot          (pad_slot[0]),
    .pad_ready         (pad_ready[0]),
    .stream_bytes      (stream_bytes[0]),
    .stream_complete   (stream_complete[0]),
    .frame_open        (frame_open),
    .released_line     (released_line),
    .mark              (mark[0]),
    .tx_clk            (tx_clk),
    .rst_tx_n          (tx_rst_n),
    .consume           (consume[1:0]),
    .skip              (skip[0]),
    .have_one          (have_one[0]),
    .have_two          (have_two[0]),
    .byte_first        (byte_first[7:0]),
    .byte_second       (byte_second[7:0])
  );

  pe_ratebuf u_rb_b (
    .clk_core          (clk_core),
    .rst_core_n        (link_up),
    .test_en           (test_en),
    .abort             (abort),
    .frame_start       (frame_start),
    .chunk_size        (cfg_chunk_size),
    .slice_height      (cfg_slice_height),
    .release_threshold (cfg_release_threshold),
    .reserve_count     (reserve_count[1]),
    .reserve_ptr       (reserve_ptr[1]),
    .free_slots        (free_slots[1]),
    .drained           (drained[1]),
    .ent_wr_valid      (ent_wr_valid[1]),
    .ent_wr_slot       (entropy_wr_slot),
    .ent_wr_data       (entropy_wr_data),
    .pad_valid         (pad_valid[1]),
    .pad_slot          (pad_slot[1]),
    .pad_ready         (pad_ready[1]),
    .stream_bytes      (stream_bytes[1]),
    .stream_complete   (stream_complete[1]),
    .frame_open        (frame_open),
    .released_line     (released_line),
    .mark              (mark[1]),
    .tx_clk            (tx_clk),
    .rst_tx_n          (tx_rst_n),
    .consume           (consume[3:2]),
    .skip              (skip[1]),
    .have_one          (have_one[1]),
    .have_two          (have_two[1]),
    .byte_first        (byte_first[15:8]),
    .byte_second       (byte_second[15:8])
  );

  // lines released in the frame, one count for both rate buffers
  always_ff @(posedge clk_core) begin
    if (!stream_rst_n) begin
      frame_open <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
    end else if (released_line == cfg_slice_height) begin
      frame_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      released_line <= '0;
    end else if (frame_open && release_line && released_line != cfg_slice_height) begin
      released_line <= released_line + 12'd1;
    end
  end

  // line releases cross as a count, so none is lost while the PHY is stopped
  always_ff @(posedge clk_core) begin
    if (!link_up) begin
      release_count <= '0;
    end else if (release_line) begin
      release_count <= release_count + 8'd1;
    end
  end

  pe_stream_ptr_sync #(
    .WIDTH (8)
  ) u_release_sync (
    .src_clk   (clk_core),
    .src_rst_n (link_up),
    .src_count (release_count),
    .dst_clk   (tx_clk),
    .dst_rst_n (tx_rst_n),
    .dst_count (release_count_tx)
  );

  // lines sent, back to clk_core for the transmit-reset check
  pe_stream_ptr_sync #(
    .WIDTH (8)
  ) u_lines_sent_sync (
    .src_clk   (tx_clk),
    .src_rst_n (tx_rst_n),
    .src_count (lines_sent),
    .dst_clk   (clk_core),
    .dst_rst_n (link_up),
    .dst_count (lines_sent_core)
  );

  // chunk size and line count of each frame
  pe_stream_afifo #(
    .WIDTH (23)
  ) u_desc (
    .wr_clk     (clk_core),
    .wr_rst_n   (link_up),
    .test_en    (test_en),
    .wr_en      (frame_start && !abort),
    .wr_data    ({cfg_slice_height, cfg_chunk_size}),
    .wr_full    (desc_full),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n),
    .rd_en      (desc_pop),
    .rd_valid   (desc_valid),
    .rd_data    (desc_data),
    .rd_count   (frames_begun),
    .rd_written (frames_written)
  );

  pe_tx u_tx (
    .tx_clk            (tx_clk),
    .rst_n             (tx_rst_n),
    .release_count     (release_count_tx),
    .desc_valid        (desc_valid),
    .desc_chunk_size   (desc_data[10:0]),
    .desc_slice_height (desc_data[22:11]),
    .desc_pop          (desc_pop),
    .frames_written    (frames_written),
    .frames_begun      (frames_begun),
    .drain_all         (drain_all_tx),
    .drain_drop_last   (drain_drop_last_tx),
    .drain_done        (drain_done),
    .have_one          (have_one),
    .have_two          (have_two),
    .byte_first        (byte_first),
    .byte_second       (byte_second),
    .consume           (consume),
    .skip              (skip),
    .lines_sent        (lines_sent),
    .phy_data          (phy_data),
    .phy_ctrl          (phy_ctrl),
    .fwd_clk           (fwd_clk)
  );

endmodule
