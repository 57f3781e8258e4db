// Four-state check of the stream side: no control output is unknown once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  logic clk_core = 1'b0;
  logic tx_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic checking = 1'b0;
  int   errors = 0;

  always #0.5555 clk_core = ~clk_core;
  always #1.2345 tx_clk = ~tx_clk;

  logic        core_rst_n;
  logic        in_ready;
  logic        sof_ready;
  logic        marker_error;
  logic        px_valid;
  logic        px_slice;
  logic [29:0] px_rgb;
  logic [9:0]  px_x;
  logic [11:0] px_y;
  logic [7:0]  free_slots_a;
  logic [7:0]  free_slots_b;
  logic        group_retired;
  logic [1:0]  cs_mark;
  logic        stream_idle;
  logic        cs_busy;
  logic        stream_error;
  logic        tx_reset_error;
  logic [15:0] phy_data;
  logic [1:0]  phy_ctrl;
  logic        fwd_clk;
  logic [3:0]  cs_err;
  logic        cs_sof_ready;

  assign cs_err = {1'b0, tx_reset_error, stream_error, marker_error};
  assign cs_sof_ready = sof_ready;

  // the coding loop is left out (Icarus cannot elaborate it), and its parameter inputs are
  // the active copy's reset-free registers, which stay unknown until the first frame start
  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  pe_ingress u_ingress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .abort         (1'b0),
    .sof_go        (1'b0),
    .port_idle     (stream_idle),
    .line_hold     (1'b0),
    .in_valid      (1'b0),
    .in_data       (62'h0),
    .in_ready      (in_ready),
    .slice_width   (10'hx),
    .slice_height  (12'hx),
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

  pe_stream_path u_stream (
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .abort                 (1'b0),
    .test_en               (1'b0),
    .frame_start           (1'b0),
    .release_line          (1'b0),
    .cfg_chunk_size        (11'hx),
    .cfg_slice_height      (12'hx),
    .cfg_release_threshold (13'hx),
    .cfg_slice_bytes       (23'hx),
    .cfg_slice_bytes_ready (1'b0),
    .grp_valid             (1'b0),
    .grp_slice             (1'bx),
    .grp_sg_first          (1'bx),
    .grp_flat              (1'bx),
    .grp_ich               (1'bx),
    .grp_bp                (1'bx),
    .grp_bp_allowed        (1'bx),
    .grp_idx               (15'hx),
    .grp_ps                (12'hx),
    .grp_cs                (12'hx),
    .grp_n                 (12'hx),
    .grp_q                 (99'hx),
    .grp_pad               (1'bx),
    .grp_last              (1'bx),
    .free_slots_a          (free_slots_a),
    .free_slots_b          (free_slots_b),
    .group_retired         (group_retired),
    .mark                  (cs_mark),
    .stream_idle           (stream_idle),
    .busy                  (cs_busy),
    .stream_error          (stream_error),
    .tx_reset_error        (tx_reset_error),
    .tx_clk                (tx_clk),
    .rst_tx_pin_n          (rst_tx_n),
    .test_mode             (1'b0),
    .phy_data              (phy_data),
    .phy_ctrl              (phy_ctrl),
    .fwd_clk               (fwd_clk)
  );

  always @(posedge clk_core) begin
    if (checking && ^{in_ready, px_valid, free_slots_a, free_slots_b, group_retired, cs_mark, cs_sof_ready, cs_err, cs_busy} === 1'bx) begin
      if (errors < 5) begin
        $display("unknown core output at %0t: in_ready %b px %b free %h %h retired %b mark %b sof_ready %b err %b busy %b",
                 $time, in_ready, px_valid, free_slots_a, free_slots_b, group_retired, cs_mark, cs_sof_ready, cs_err, cs_busy);
      end
      errors++;
    end
  end

  always @(posedge tx_clk) begin
    if (checking && ^{phy_data, phy_ctrl, fwd_clk} === 1'bx) begin
      if (errors < 5) begin
        $display("unknown PHY output at %0t: data %h ctrl %b fwd %b", $time, phy_data, phy_ctrl, fwd_clk);
      end
      errors++;
    end
  end

  initial begin
    repeat (40) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    repeat (20) @(posedge clk_core);
    checking = 1'b1;
    repeat (400) @(posedge clk_core);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
