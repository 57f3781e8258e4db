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
  logic         cfg_bp_enable;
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
  logic        line_hold;
  logic        code_idle;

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
  logic        grp_bp;
  logic        grp_bp_allowed;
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

  // slice streams
  logic [7:0]  free_slots_a;
  logic [7:0]  free_slots_b;
  logic        group_retired;
  logic [1:0]  mark;
  logic        stream_idle;
  logic        stream_busy;
  logic        stream_error;
  logic        tx_reset_error;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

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
  assign port_idle = cfg_valid && code_idle && stream_idle;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cs_mark <= '0;
      cs_sof_ready <= 1'b0;
      cs_busy <= 1'b0;
    end else begin
      cs_mark <= mark;
      cs_sof_ready <= sof_ready && !cs_sof_go && !sof_go_q;
      cs_busy <= sof_go_q || stream_busy;
    end
  end

  // An error found before a core reset still leaves in its first cycles, so the core reset
  // loses no flag. The sources settle to 0 in reset, and the field follows.
  always_ff @(posedge clk_core) begin
    cs_err <= {1'b0, tx_reset_error, stream_error, marker_error};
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
    .test_en               (scan_en),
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
    .bp_enable             (cfg_bp_enable),
    .slice_bytes           (cfg_slice_bytes),
    .slice_bytes_ready     (cfg_slice_bytes_ready)
  );

  pe_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .abort         (abort_q),
    .sof_go        (sof_go_q),
    .port_idle     (port_idle),
    .line_hold     (line_hold),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .slice_width   (cfg_slice_width),
    .slice_height  (cfg_slice_height),
    .free_slots_a  (free_slots_a),
    .free_slots_b  (free_slots_b),
    .group_retired (group_retired),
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
    .test_en                   (scan_en),
    .px_valid                  (px_valid),
    .px_slice                  (px_slice),
    .px_rgb                    (px_rgb),
    .px_x                      (px_x),
    .px_y                      (px_y),
    .line_hold                 (line_hold),
    .code_idle                 (code_idle),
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
    .cfg_bp_enable             (cfg_bp_enable),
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
    .grp_bp                    (grp_bp),
    .grp_bp_allowed            (grp_bp_allowed),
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

  pe_stream_path u_stream (
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .abort                 (abort_q),
    .test_en               (scan_en),
    .frame_start           (frame_start),
    .release_line          (release_q),
    .cfg_chunk_size        (cfg_chunk_size),
    .cfg_slice_height      (cfg_slice_height),
    .cfg_release_threshold (cfg_release_threshold),
    .cfg_slice_bytes       (cfg_slice_bytes),
    .cfg_slice_bytes_ready (cfg_slice_bytes_ready),
    .grp_valid             (grp_valid),
    .grp_slice             (grp_slice),
    .grp_sg_first          (grp_sg_first),
    .grp_flat              (grp_flat),
    .grp_ich               (grp_ich),
    .grp_bp                (grp_bp),
    .grp_bp_allowed        (grp_bp_allowed),
    .grp_idx               (grp_idx),
    .grp_ps                (grp_ps),
    .grp_cs                (grp_cs),
    .grp_n                 (grp_n),
    .grp_q                 (grp_q),
    .grp_pad               (grp_pad),
    .grp_last              (grp_last),
    .free_slots_a          (free_slots_a),
    .free_slots_b          (free_slots_b),
    .group_retired         (group_retired),
    .mark                  (mark),
    .stream_idle           (stream_idle),
    .busy                  (stream_busy),
    .stream_error          (stream_error),
    .tx_reset_error        (tx_reset_error),
    .tx_clk                (tx_clk),
    .rst_tx_pin_n          (rst_tx_n),
    .test_mode             (test_mode),
    .phy_data              (phy_data),
    .phy_ctrl              (phy_ctrl),
    .fwd_clk               (fwd_clk)
  );

endmodule
