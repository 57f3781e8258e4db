// Hasel-DSC port engine: two slices coded from one pixel stream and sent to one PHY
module port_engine
  import dsc_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tx_clk,
  input  logic        rst_tx_n,
  input  logic        in_valid,
  input  logic [61:0] in_data,
  output logic        in_ready,
  output logic        lb_rd_valid,
  output logic        lb_rd_slice,
  output logic [9:0]  lb_rd_addr,
  input  logic [31:0] lb_rd_data,
  output logic        lb_wr_valid,
  output logic        lb_wr_slice,
  output logic [9:0]  lb_wr_addr,
  output logic [31:0] lb_wr_data,
  output logic [1:0]  cs_mark,
  input  logic        cs_release,
  output logic        cs_sof_ready,
  input  logic        cs_sof_go,
  input  logic        cs_abort,
  output logic [3:0]  cs_err,
  output logic        cs_busy,
  input  logic        cfg_wr_valid,
  input  logic [5:0]  cfg_wr_addr,
  input  logic [31:0] cfg_wr_data,
  output logic [15:0] phy_data,
  output logic [1:0]  phy_ctrl,
  output logic        fwd_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS_PE-1:0] scan_in,
  output logic [SCAN_CHAINS_PE-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic tx_rst_n;
  logic link_up;
  logic stream_rst_n;
  logic tx_reset_error;

  // partition pin registers
  logic        release_q;
  logic        sof_go_q;
  logic        abort_q;
  logic        frame_start;
  logic        cfg_wr_valid_q;
  logic [5:0]  cfg_wr_addr_q;
  logic [31:0] cfg_wr_data_q;

  // active parameter set
  logic         cfg_valid;
  logic [9:0]   cfg_slice_width;
  logic [11:0]  cfg_slice_height;
  logic [7:0]   cfg_bpp16;
  logic [10:0]  cfg_chunk_size;
  logic [9:0]   cfg_initial_xmit_delay;
  logic [12:0]  cfg_initial_offset;
  logic [12:0]  cfg_rc_model_size;
  logic [4:0]   cfg_first_line_bpg_offset;
  logic [11:0]  cfg_nfl_bpg_offset;
  logic [12:0]  cfg_final_offset;
  logic [4:0]   cfg_initial_qp;
  logic [4:0]   cfg_flatness_qp;
  logic [10:0]  cfg_flatness_thresh;
  logic [3:0]   cfg_tgt_hi;
  logic [3:0]   cfg_tgt_lo;
  logic [12:0]  cfg_release_threshold;
  logic [111:0] cfg_rc_buf_thresh;
  logic [239:0] cfg_rc_range;
  logic [22:0]  cfg_slice_bytes;
  logic         cfg_slice_bytes_ready;

  // ingress to coding loop
  logic        port_idle;
  logic        sof_ready;
  logic        marker_error;
  logic        px_valid;
  logic        px_slice;
  logic [29:0] px_rgb;
  logic [9:0]  px_x;
  logic [11:0] px_y;

  // coding loop
  logic        code_lb_rd_valid;
  logic        code_lb_rd_slice;
  logic [9:0]  code_lb_rd_addr;
  logic        code_lb_wr_valid;
  logic        code_lb_wr_slice;
  logic [9:0]  code_lb_wr_addr;
  logic [31:0] code_lb_wr_data;
  logic        grp_valid;
  logic        grp_slice;
  logic        grp_sg_first;
  logic        grp_flat;
  logic        grp_ich;
  logic [14:0] grp_idx;
  logic [11:0] grp_ps;
  logic [11:0] grp_cs;
  logic [11:0] grp_n;
  logic [98:0] grp_q;
  logic [7:0]  grp_bits;
  logic        grp_pad;
  logic        grp_last;
  logic [11:0] grp_y;
  logic [9:0]  grp_x0;

  // per slice stream, [0] slice A and [1] slice B
  logic [1:0]  slice_grp_valid;
  logic [2:0]  reserve_count [2];
  logic [7:0]  reserve_ptr [2];
  logic [7:0]  free_slots [2];
  logic [1:0]  drained;
  logic        link_busy;
  logic [2:0]  slot_valid [2];
  logic [20:0] slot_index [2];
  logic [2:0]  slot_cut [2];
  logic [2:0]  slot_pop [2];
  logic [1:0]  pad_valid;
  logic [6:0]  pad_slot [2];
  logic [1:0]  pad_ready;
  logic [1:0]  flush_done;
  logic [22:0] stream_bytes [2];
  logic [1:0]  stream_complete;
  logic [1:0]  stream_done;
  logic [1:0]  group_retired;
  logic [1:0]  too_long;
  logic [1:0]  overflow;
  logic [1:0]  ent_wr_valid;
  logic [6:0]  ent_wr_slot [2];
  logic [47:0] ent_wr_data [2];
  logic [1:0]  mark;
  logic [1:0]  lines_released;

  // release count and frame descriptors into tx_clk
  logic [7:0]  release_count;
  logic [7:0]  release_count_tx;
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

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  pe_stream_link u_link (
    .clk_core       (clk_core),
    .rst_core_n     (core_rst_n),
    .flush          (abort_q),
    .busy           (link_busy),
    .tx_clk         (tx_clk),
    .rst_tx_pin_n   (rst_tx_n),
    .test_mode      (test_mode),
    .link_up        (link_up),
    .tx_reset_error (tx_reset_error),
    .tx_rst_n       (tx_rst_n)
  );

  assign stream_rst_n = link_up && !abort_q;

  // a transmit reset is an error while a frame is coded or still being sent
  assign link_busy = cs_busy || (drained != 2'b11);

  // chunk scheduler and parameter inputs
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      release_q <= 1'b0;
      sof_go_q <= 1'b0;
      abort_q <= 1'b0;
      frame_start <= 1'b0;
      cfg_wr_valid_q <= 1'b0;
    end else begin
      release_q <= cs_release;
      sof_go_q <= cs_sof_go;
      abort_q <= cs_abort;
      frame_start <= sof_go_q;
      cfg_wr_valid_q <= cfg_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_wr_addr_q <= cfg_wr_addr;
    cfg_wr_data_q <= cfg_wr_data;
  end

  // chunk scheduler outputs
  assign port_idle = link_up && cfg_valid && !desc_full && (stream_done == 2'b11) && (lines_released == 2'b11);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cs_mark <= '0;
      cs_sof_ready <= 1'b0;
      cs_err <= '0;
      cs_busy <= 1'b0;
    end else begin
      cs_mark <= mark;
      cs_sof_ready <= sof_ready;
      cs_err <= {1'b0, tx_reset_error, (too_long != 2'b00) || (overflow != 2'b00), marker_error};
      cs_busy <= sof_go_q || frame_start || !((stream_done == 2'b11) && (lines_released == 2'b11));
    end
  end

  // line buffer pins
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      lb_rd_valid <= 1'b0;
      lb_wr_valid <= 1'b0;
    end else begin
      lb_rd_valid <= code_lb_rd_valid;
      lb_wr_valid <= code_lb_wr_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    lb_rd_slice <= code_lb_rd_slice;
    lb_rd_addr <= code_lb_rd_addr;
    lb_wr_slice <= code_lb_wr_slice;
    lb_wr_addr <= code_lb_wr_addr;
    lb_wr_data <= code_lb_wr_data;
  end

  pe_cfg u_cfg (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .wr_valid              (cfg_wr_valid_q),
    .wr_addr               (cfg_wr_addr_q),
    .wr_data               (cfg_wr_data_q),
    .load                  (sof_go_q),
    .shadow_valid          (cfg_valid),
    .slice_width           (cfg_slice_width),
    .slice_height          (cfg_slice_height),
    .bpp16                 (cfg_bpp16),
    .chunk_size            (cfg_chunk_size),
    .initial_xmit_delay    (cfg_initial_xmit_delay),
    .initial_offset        (cfg_initial_offset),
    .rc_model_size         (cfg_rc_model_size),
    .first_line_bpg_offset (cfg_first_line_bpg_offset),
    .nfl_bpg_offset        (cfg_nfl_bpg_offset),
    .final_offset          (cfg_final_offset),
    .initial_qp            (cfg_initial_qp),
    .flatness_qp           (cfg_flatness_qp),
    .flatness_thresh       (cfg_flatness_thresh),
    .tgt_hi                (cfg_tgt_hi),
    .tgt_lo                (cfg_tgt_lo),
    .release_threshold     (cfg_release_threshold),
    .rc_buf_thresh         (cfg_rc_buf_thresh),
    .rc_range              (cfg_rc_range),
    .slice_bytes           (cfg_slice_bytes),
    .slice_bytes_ready     (cfg_slice_bytes_ready)
  );

  pe_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .abort         (abort_q),
    .sof_go        (sof_go_q),
    .port_idle     (port_idle),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .slice_width   (cfg_slice_width),
    .slice_height  (cfg_slice_height),
    .free_slots_a  (free_slots[0]),
    .free_slots_b  (free_slots[1]),
    .group_retired (group_retired[1]),
    .sof_ready     (sof_ready),
    .marker_error  (marker_error),
    .px_valid      (px_valid),
    .px_slice      (px_slice),
    .px_rgb        (px_rgb),
    .px_x          (px_x),
    .px_y          (px_y)
  );

  pe_code u_code (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .abort                     (abort_q),
    .px_valid                  (px_valid),
    .px_slice                  (px_slice),
    .px_rgb                    (px_rgb),
    .px_x                      (px_x),
    .px_y                      (px_y),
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
    .cfg_flatness_thresh       (cfg_flatness_thresh),
    .cfg_tgt_hi                (cfg_tgt_hi),
    .cfg_tgt_lo                (cfg_tgt_lo),
    .cfg_rc_buf_thresh         (cfg_rc_buf_thresh),
    .cfg_rc_range              (cfg_rc_range),
    .lb_rd_data                (lb_rd_data),
    .lb_rd_valid               (code_lb_rd_valid),
    .lb_rd_slice               (code_lb_rd_slice),
    .lb_rd_addr                (code_lb_rd_addr),
    .lb_wr_valid               (code_lb_wr_valid),
    .lb_wr_slice               (code_lb_wr_slice),
    .lb_wr_addr                (code_lb_wr_addr),
    .lb_wr_data                (code_lb_wr_data),
    .grp_valid                 (grp_valid),
    .grp_slice                 (grp_slice),
    .grp_sg_first              (grp_sg_first),
    .grp_flat                  (grp_flat),
    .grp_ich                   (grp_ich),
    .grp_idx                   (grp_idx),
    .grp_ps                    (grp_ps),
    .grp_cs                    (grp_cs),
    .grp_n                     (grp_n),
    .grp_q                     (grp_q),
    .grp_bits                  (grp_bits),
    .grp_pad                   (grp_pad),
    .grp_last                  (grp_last),
    .grp_y                     (grp_y),
    .grp_x0                    (grp_x0)
  );

  // slice streams
  assign slice_grp_valid[0] = grp_valid && !grp_slice;
  assign slice_grp_valid[1] = grp_valid && grp_slice;

  for (genvar s = 0; s < 2; s++) begin : g_slice
    pe_ssm u_ssm (
      .clk               (clk_core),
      .rst_n             (stream_rst_n),
      .frame_start       (frame_start),
      .slice_bytes       (cfg_slice_bytes),
      .slice_bytes_ready (cfg_slice_bytes_ready),
      .grp_valid         (slice_grp_valid[s]),
      .grp_sg_first      (grp_sg_first),
      .grp_ich           (grp_ich),
      .grp_ps            (grp_ps),
      .grp_cs            (grp_cs),
      .grp_n             (grp_n),
      .grp_pad           (grp_pad),
      .grp_last          (grp_last),
      .reserve_ptr       (reserve_ptr[s]),
      .free_slots        (free_slots[s]),
      .reserve_count     (reserve_count[s]),
      .slot_valid        (slot_valid[s]),
      .slot_index        (slot_index[s]),
      .slot_cut          (slot_cut[s]),
      .slot_pop          (slot_pop[s]),
      .pad_valid         (pad_valid[s]),
      .pad_slot          (pad_slot[s]),
      .pad_ready         (pad_ready[s]),
      .flush_done        (flush_done[s]),
      .stream_bytes      (stream_bytes[s]),
      .stream_complete   (stream_complete[s]),
      .stream_done       (stream_done[s]),
      .group_retired     (group_retired[s]),
      .too_long          (too_long[s]),
      .overflow          (overflow[s])
    );

    pe_entropy u_entropy (
      .clk          (clk_core),
      .rst_n        (stream_rst_n),
      .frame_start  (frame_start),
      .grp_valid    (slice_grp_valid[s]),
      .grp_sg_first (grp_sg_first),
      .grp_flat     (grp_flat),
      .grp_ich      (grp_ich),
      .grp_idx      (grp_idx),
      .grp_ps       (grp_ps),
      .grp_cs       (grp_cs),
      .grp_n        (grp_n),
      .grp_q        (grp_q),
      .grp_last     (grp_last),
      .slot_valid   (slot_valid[s]),
      .slot_index   (slot_index[s]),
      .slot_cut     (slot_cut[s]),
      .slot_pop     (slot_pop[s]),
      .wr_valid     (ent_wr_valid[s]),
      .wr_slot      (ent_wr_slot[s]),
      .wr_data      (ent_wr_data[s]),
      .flush_done   (flush_done[s])
    );
  end

  pe_ratebuf u_rb_a (
    .clk_core          (clk_core),
    .rst_core_n        (stream_rst_n),
    .frame_start       (frame_start),
    .chunk_size        (cfg_chunk_size),
    .slice_height      (cfg_slice_height),
    .release_threshold (cfg_release_threshold),
    .reserve_count     (reserve_count[0]),
    .reserve_ptr       (reserve_ptr[0]),
    .free_slots        (free_slots[0]),
    .drained           (drained[0]),
    .ent_wr_valid      (ent_wr_valid[0]),
    .ent_wr_slot       (ent_wr_slot[0]),
    .ent_wr_data       (ent_wr_data[0]),
    .pad_valid         (pad_valid[0]),
    .pad_slot          (pad_slot[0]),
    .pad_ready         (pad_ready[0]),
    .stream_bytes      (stream_bytes[0]),
    .stream_complete   (stream_complete[0]),
    .release_line      (release_q),
    .mark              (mark[0]),
    .lines_released    (lines_released[0]),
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
    .rst_core_n        (stream_rst_n),
    .frame_start       (frame_start),
    .chunk_size        (cfg_chunk_size),
    .slice_height      (cfg_slice_height),
    .release_threshold (cfg_release_threshold),
    .reserve_count     (reserve_count[1]),
    .reserve_ptr       (reserve_ptr[1]),
    .free_slots        (free_slots[1]),
    .drained           (drained[1]),
    .ent_wr_valid      (ent_wr_valid[1]),
    .ent_wr_slot       (ent_wr_slot[1]),
    .ent_wr_data       (ent_wr_data[1]),
    .pad_valid         (pad_valid[1]),
    .pad_slot          (pad_slot[1]),
    .pad_ready         (pad_ready[1]),
    .stream_bytes      (stream_bytes[1]),
    .stream_complete   (stream_complete[1]),
    .release_line      (release_q),
    .mark              (mark[1]),
    .lines_released    (lines_released[1]),
    .tx_clk            (tx_clk),
    .rst_tx_n          (tx_rst_n),
    .consume           (consume[3:2]),
    .skip              (skip[1]),
    .have_one          (have_one[1]),
    .have_two          (have_two[1]),
    .byte_first        (byte_first[15:8]),
    .byte_second       (byte_second[15:8])
  );

  // line releases cross as a count, so none is lost while the PHY is stopped
  always_ff @(posedge clk_core) begin
    if (!stream_rst_n) begin
      release_count <= '0;
    end else if (release_q) begin
      release_count <= release_count + 8'd1;
    end
  end

  pe_stream_ptr_sync #(
    .WIDTH (8)
  ) u_release_sync (
    .src_clk   (clk_core),
    .src_rst_n (stream_rst_n),
    .src_count (release_count),
    .dst_clk   (tx_clk),
    .dst_rst_n (tx_rst_n),
    .dst_count (release_count_tx)
  );

  // chunk size and line count of each frame
  pe_stream_afifo #(
    .WIDTH (23)
  ) u_desc (
    .wr_clk   (clk_core),
    .wr_rst_n (stream_rst_n),
    .wr_en    (frame_start),
    .wr_data  ({cfg_slice_height, cfg_chunk_size}),
    .wr_full  (desc_full),
    .rd_clk   (tx_clk),
    .rd_rst_n (tx_rst_n),
    .rd_en    (desc_pop),
    .rd_valid (desc_valid),
    .rd_data  (desc_data)
  );

  pe_tx u_tx (
    .tx_clk            (tx_clk),
    .rst_n             (tx_rst_n),
    .release_count     (release_count_tx),
    .desc_valid        (desc_valid),
    .desc_chunk_size   (desc_data[10:0]),
    .desc_slice_height (desc_data[22:11]),
    .desc_pop          (desc_pop),
    .have_one          (have_one),
    .have_two          (have_two),
    .byte_first        (byte_first),
    .byte_second       (byte_second),
    .consume           (consume),
    .skip              (skip),
    .phy_data          (phy_data),
    .phy_ctrl          (phy_ctrl),
    .fwd_clk           (fwd_clk)
  );

endmodule
