// Hasel-DSC display stream compression encoder, four ports of two slices each.
// The top holds the input FIFOs, the line buffers with their spine stages, the
// chunk scheduler, the register file and the parameter broadcast around four
// copies of the port engine. Each clock domain has its own reset, and every
// crossing between domains is reset from both sides.
module hasel_dsc (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        tx_clk0,
  input  logic        rst_tx0_n,
  input  logic        tx_clk1,
  input  logic        rst_tx1_n,
  input  logic        tx_clk2,
  input  logic        rst_tx2_n,
  input  logic        tx_clk3,
  input  logic        rst_tx3_n,

  // pixel streams
  input  logic [59:0] pix0_data,
  input  logic        pix0_sof,
  input  logic        pix0_sol,
  input  logic        pix0_valid,
  output logic        pix0_ready,
  input  logic [59:0] pix1_data,
  input  logic        pix1_sof,
  input  logic        pix1_sol,
  input  logic        pix1_valid,
  output logic        pix1_ready,
  input  logic [59:0] pix2_data,
  input  logic        pix2_sof,
  input  logic        pix2_sol,
  input  logic        pix2_valid,
  output logic        pix2_ready,
  input  logic [59:0] pix3_data,
  input  logic        pix3_sof,
  input  logic        pix3_sol,
  input  logic        pix3_valid,
  output logic        pix3_ready,

  // APB3
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // PHY lane groups
  output logic [15:0] phy0_data,
  output logic [1:0]  phy0_ctrl,
  output logic        fwd_clk0,
  output logic [15:0] phy1_data,
  output logic [1:0]  phy1_ctrl,
  output logic        fwd_clk1,
  output logic [15:0] phy2_data,
  output logic [1:0]  phy2_ctrl,
  output logic        fwd_clk2,
  output logic [15:0] phy3_data,
  output logic [1:0]  phy3_ctrl,
  output logic        fwd_clk3,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  // resets
  logic rst_core_sync_n;
  logic rst_apb_sync_n;
  logic rst_fifo_pix_n;
  logic rst_fifo_core_n;
  logic rst_cfg_pclk_n;
  logic rst_cfg_core_n;
  logic rst_error_core_n;
  logic rst_error_pix_n;
  logic rst_pix_core_n;

  // input FIFOs to ports
  logic        in_valid [4];
  logic [61:0] in_data [4];
  logic        in_ready [4];
  logic        pix_accept;
  logic [3:0]  fifo_overflow;

  // line-buffer buses: at the port, after the port-side spine stage, after the mid-spine stage
  logic        port_rd_valid [4];
  logic        port_rd_slice [4];
  logic [9:0]  port_rd_addr [4];
  logic [31:0] port_rd_data [4];
  logic        port_wr_valid [4];
  logic        port_wr_slice [4];
  logic [9:0]  port_wr_addr [4];
  logic [31:0] port_wr_data [4];
  logic        spine_rd_valid [4];
  logic        spine_rd_slice [4];
  logic [9:0]  spine_rd_addr [4];
  logic [31:0] spine_rd_data [4];
  logic        spine_wr_valid [4];
  logic        spine_wr_slice [4];
  logic [9:0]  spine_wr_addr [4];
  logic [31:0] spine_wr_data [4];
  logic        lb_rd_valid [4];
  logic        lb_rd_slice [4];
  logic [9:0]  lb_rd_addr [4];
  logic [31:0] lb_rd_data [4];
  logic        lb_wr_valid [4];
  logic        lb_wr_slice [4];
  logic [9:0]  lb_wr_addr [4];
  logic [31:0] lb_wr_data [4];

  // chunk scheduler
  logic [7:0]  cs_mark;
  logic [3:0]  cs_sof_ready;
  logic [15:0] cs_err;
  logic [3:0]  cs_busy;
  logic        cs_release;
  logic        cs_sof_go;
  logic        cs_abort;
  logic [3:0]  port_busy;

  // parameter set
  logic        committed;
  logic        commit_done;
  logic        transfer_busy;
  logic [5:0]  snapshot_index;
  logic [31:0] snapshot_word;
  logic        enable;
  logic        commit_flag;
  logic        cfg_wr_valid;
  logic [5:0]  cfg_wr_addr;
  logic [18:0] cfg_wr_bits;
  logic [31:0] cfg_wr_data;
  logic        set_valid;
  logic        broadcast_busy;

  // errors
  logic        core_error_valid;
  logic        core_error_ready;
  logic [17:0] core_error_bits;
  logic        apb_error_valid;
  logic [17:0] apb_error_bits;

  logic [22:0] port_scan_out [4];

  // partition pins into the band's output stages
  logic [17:0] port_pins [4];

  // Scan chains are stitched in the netlist.
  assign scan_out = 104'h0;

  // reset synchronizers
  reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  reset_sync u_rst_apb (
    .clk        (pclk),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_apb_sync_n)
  );

  // The FIFOs reset on both sides when either the pixel or the core reset is asserted.
  reset_sync u_rst_fifo_pix (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n & rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_fifo_pix_n)
  );

  reset_sync u_rst_fifo_core (
    .clk        (clk_core),
    .rst_n      (rst_pix_n & rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_fifo_core_n)
  );

  // The parameter crossing resets on both sides when either the APB or the core reset is asserted.
  reset_sync u_rst_cfg_pclk (
    .clk        (pclk),
    .rst_n      (rst_apb_n & rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_cfg_pclk_n)
  );

  reset_sync u_rst_cfg_core (
    .clk        (clk_core),
    .rst_n      (rst_apb_n & rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_cfg_core_n)
  );

  // The error collection and its crossing into pclk reset with the APB reset alone, so that
  // a core reset loses no flag on its way to the register file.
  reset_sync u_rst_error_core (
    .clk        (clk_core),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_error_core_n)
  );

  reset_sync u_rst_error_pix (
    .clk        (clk_pix),
    .rst_n      (rst_apb_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_error_pix_n)
  );

  // the pixel reset alone in the core, for the scheduler's error flag
  reset_sync u_rst_pix_core (
    .clk        (clk_core),
    .rst_n      (rst_pix_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_pix_core_n)
  );

  // port 0
  pix_fifo u_fifo0 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_fifo_pix_n),
    .pix_accept   (pix_accept),
    .pix_data     (pix0_data),
    .pix_sof      (pix0_sof),
    .pix_sol      (pix0_sol),
    .pix_valid    (pix0_valid),
    .pix_ready    (pix0_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_fifo_core_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[0]),
    .in_data      (in_data[0]),
    .in_ready     (in_ready[0]),
    .error_rst_pix_n  (rst_error_pix_n),
    .error_rst_core_n (rst_error_core_n),
    .overflow     (fifo_overflow[0])
  );

  port_engine u_port0 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tx_clk       (tx_clk0),
    .rst_tx_n     (rst_tx0_n),
    .in_valid     (in_valid[0]),
    .in_data      (in_data[0]),
    .in_ready     (in_ready[0]),
    .lb_rd_valid  (port_rd_valid[0]),
    .lb_rd_slice  (port_rd_slice[0]),
    .lb_rd_addr   (port_rd_addr[0]),
    .lb_rd_data   (port_rd_data[0]),
    .lb_wr_valid  (port_wr_valid[0]),
    .lb_wr_slice  (port_wr_slice[0]),
    .lb_wr_addr   (port_wr_addr[0]),
    .lb_wr_data   (port_wr_data[0]),
    .cs_mark      (cs_mark[1:0]),
    .cs_release   (cs_release),
    .cs_sof_ready (cs_sof_ready[0]),
    .cs_sof_go    (cs_sof_go),
    .cs_abort     (cs_abort),
    .cs_err       (cs_err[3:0]),
    .cs_busy      (cs_busy[0]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .phy_data     (port_pins[0][15:0]),
    .phy_ctrl     (port_pins[0][17:16]),
    .fwd_clk      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[22:0]),
    .scan_out     (port_scan_out[0])
  );

  lb_spine u_lb_spine_port0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (port_rd_valid[0]),
    .port_rd_slice (port_rd_slice[0]),
    .port_rd_addr  (port_rd_addr[0]),
    .port_wr_valid (port_wr_valid[0]),
    .port_wr_slice (port_wr_slice[0]),
    .port_wr_addr  (port_wr_addr[0]),
    .port_wr_data  (port_wr_data[0]),
    .lb_rd_valid   (spine_rd_valid[0]),
    .lb_rd_slice   (spine_rd_slice[0]),
    .lb_rd_addr    (spine_rd_addr[0]),
    .lb_wr_valid   (spine_wr_valid[0]),
    .lb_wr_slice   (spine_wr_slice[0]),
    .lb_wr_addr    (spine_wr_addr[0]),
    .lb_wr_data    (spine_wr_data[0]),
    .lb_rd_data    (spine_rd_data[0]),
    .port_rd_data  (port_rd_data[0])
  );

  lb_spine u_lb_spine_mid0 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (spine_rd_valid[0]),
    .port_rd_slice (spine_rd_slice[0]),
    .port_rd_addr  (spine_rd_addr[0]),
    .port_wr_valid (spine_wr_valid[0]),
    .port_wr_slice (spine_wr_slice[0]),
    .port_wr_addr  (spine_wr_addr[0]),
    .port_wr_data  (spine_wr_data[0]),
    .lb_rd_valid   (lb_rd_valid[0]),
    .lb_rd_slice   (lb_rd_slice[0]),
    .lb_rd_addr    (lb_rd_addr[0]),
    .lb_wr_valid   (lb_wr_valid[0]),
    .lb_wr_slice   (lb_wr_slice[0]),
    .lb_wr_addr    (lb_wr_addr[0]),
    .lb_wr_data    (lb_wr_data[0]),
    .lb_rd_data    (lb_rd_data[0]),
    .port_rd_data  (spine_rd_data[0])
  );

  lb_ctrl u_lb0 (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .scan_en  (scan_en),
    .rd_valid (lb_rd_valid[0]),
    .rd_slice (lb_rd_slice[0]),
    .rd_addr  (lb_rd_addr[0]),
    .wr_valid (lb_wr_valid[0]),
    .wr_slice (lb_wr_slice[0]),
    .wr_addr  (lb_wr_addr[0]),
    .wr_data  (lb_wr_data[0]),
    .rd_data  (lb_rd_data[0])
  );

  // port 1
  pix_fifo u_fifo1 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_fifo_pix_n),
    .pix_accept   (pix_accept),
    .pix_data     (pix1_data),
    .pix_sof      (pix1_sof),
    .pix_sol      (pix1_sol),
    .pix_valid    (pix1_valid),
    .pix_ready    (pix1_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_fifo_core_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[1]),
    .in_data      (in_data[1]),
    .in_ready     (in_ready[1]),
    .error_rst_pix_n  (rst_error_pix_n),
    .error_rst_core_n (rst_error_core_n),
    .overflow     (fifo_overflow[1])
  );

  port_engine u_port1 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tx_clk       (tx_clk1),
    .rst_tx_n     (rst_tx1_n),
    .in_valid     (in_valid[1]),
    .in_data      (in_data[1]),
    .in_ready     (in_ready[1]),
    .lb_rd_valid  (port_rd_valid[1]),
    .lb_rd_slice  (port_rd_slice[1]),
    .lb_rd_addr   (port_rd_addr[1]),
    .lb_rd_data   (port_rd_data[1]),
    .lb_wr_valid  (port_wr_valid[1]),
    .lb_wr_slice  (port_wr_slice[1]),
    .lb_wr_addr   (port_wr_addr[1]),
    .lb_wr_data   (port_wr_data[1]),
    .cs_mark      (cs_mark[3:2]),
    .cs_release   (cs_release),
    .cs_sof_ready (cs_sof_ready[1]),
    .cs_sof_go    (cs_sof_go),
    .cs_abort     (cs_abort),
    .cs_err       (cs_err[7:4]),
    .cs_busy      (cs_busy[1]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .phy_data     (port_pins[1][15:0]),
    .phy_ctrl     (port_pins[1][17:16]),
    .fwd_clk      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[45:23]),
    .scan_out     (port_scan_out[1])
  );

  lb_spine u_lb_spine_port1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (port_rd_valid[1]),
    .port_rd_slice (port_rd_slice[1]),
    .port_rd_addr  (port_rd_addr[1]),
    .port_wr_valid (port_wr_valid[1]),
    .port_wr_slice (port_wr_slice[1]),
    .port_wr_addr  (port_wr_addr[1]),
    .port_wr_data  (port_wr_data[1]),
    .lb_rd_valid   (spine_rd_valid[1]),
    .lb_rd_slice   (spine_rd_slice[1]),
    .lb_rd_addr    (spine_rd_addr[1]),
    .lb_wr_valid   (spine_wr_valid[1]),
    .lb_wr_slice   (spine_wr_slice[1]),
    .lb_wr_addr    (spine_wr_addr[1]),
    .lb_wr_data    (spine_wr_data[1]),
    .lb_rd_data    (spine_rd_data[1]),
    .port_rd_data  (port_rd_data[1])
  );

  lb_spine u_lb_spine_mid1 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (spine_rd_valid[1]),
    .port_rd_slice (spine_rd_slice[1]),
    .port_rd_addr  (spine_rd_addr[1]),
    .port_wr_valid (spine_wr_valid[1]),
    .port_wr_slice (spine_wr_slice[1]),
    .port_wr_addr  (spine_wr_addr[1]),
    .port_wr_data  (spine_wr_data[1]),
    .lb_rd_valid   (lb_rd_valid[1]),
    .lb_rd_slice   (lb_rd_slice[1]),
    .lb_rd_addr    (lb_rd_addr[1]),
    .lb_wr_valid   (lb_wr_valid[1]),
    .lb_wr_slice   (lb_wr_slice[1]),
    .lb_wr_addr    (lb_wr_addr[1]),
    .lb_wr_data    (lb_wr_data[1]),
    .lb_rd_data    (lb_rd_data[1]),
    .port_rd_data  (spine_rd_data[1])
  );

  lb_ctrl u_lb1 (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .scan_en  (scan_en),
    .rd_valid (lb_rd_valid[1]),
    .rd_slice (lb_rd_slice[1]),
    .rd_addr  (lb_rd_addr[1]),
    .wr_valid (lb_wr_valid[1]),
    .wr_slice (lb_wr_slice[1]),
    .wr_addr  (lb_wr_addr[1]),
    .wr_data  (lb_wr_data[1]),
    .rd_data  (lb_rd_data[1])
  );

  // port 2
  pix_fifo u_fifo2 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_fifo_pix_n),
    .pix_accept   (pix_accept),
    .pix_data     (pix2_data),
    .pix_sof      (pix2_sof),
    .pix_sol      (pix2_sol),
    .pix_valid    (pix2_valid),
    .pix_ready    (pix2_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_fifo_core_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[2]),
    .in_data      (in_data[2]),
    .in_ready     (in_ready[2]),
    .error_rst_pix_n  (rst_error_pix_n),
    .error_rst_core_n (rst_error_core_n),
    .overflow     (fifo_overflow[2])
  );

  port_engine u_port2 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tx_clk       (tx_clk2),
    .rst_tx_n     (rst_tx2_n),
    .in_valid     (in_valid[2]),
    .in_data      (in_data[2]),
    .in_ready     (in_ready[2]),
    .lb_rd_valid  (port_rd_valid[2]),
    .lb_rd_slice  (port_rd_slice[2]),
    .lb_rd_addr   (port_rd_addr[2]),
    .lb_rd_data   (port_rd_data[2]),
    .lb_wr_valid  (port_wr_valid[2]),
    .lb_wr_slice  (port_wr_slice[2]),
    .lb_wr_addr   (port_wr_addr[2]),
    .lb_wr_data   (port_wr_data[2]),
    .cs_mark      (cs_mark[5:4]),
    .cs_release   (cs_release),
    .cs_sof_ready (cs_sof_ready[2]),
    .cs_sof_go    (cs_sof_go),
    .cs_abort     (cs_abort),
    .cs_err       (cs_err[11:8]),
    .cs_busy      (cs_busy[2]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .phy_data     (port_pins[2][15:0]),
    .phy_ctrl     (port_pins[2][17:16]),
    .fwd_clk      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[68:46]),
    .scan_out     (port_scan_out[2])
  );

  lb_spine u_lb_spine_port2 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (port_rd_valid[2]),
    .port_rd_slice (port_rd_slice[2]),
    .port_rd_addr  (port_rd_addr[2]),
    .port_wr_valid (port_wr_valid[2]),
    .port_wr_slice (port_wr_slice[2]),
    .port_wr_addr  (port_wr_addr[2]),
    .port_wr_data  (port_wr_data[2]),
    .lb_rd_valid   (spine_rd_valid[2]),
    .lb_rd_slice   (spine_rd_slice[2]),
    .lb_rd_addr    (spine_rd_addr[2]),
    .lb_wr_valid   (spine_wr_valid[2]),
    .lb_wr_slice   (spine_wr_slice[2]),
    .lb_wr_addr    (spine_wr_addr[2]),
    .lb_wr_data    (spine_wr_data[2]),
    .lb_rd_data    (spine_rd_data[2]),
    .port_rd_data  (port_rd_data[2])
  );

  lb_spine u_lb_spine_mid2 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (spine_rd_valid[2]),
    .port_rd_slice (spine_rd_slice[2]),
    .port_rd_addr  (spine_rd_addr[2]),
    .port_wr_valid (spine_wr_valid[2]),
    .port_wr_slice (spine_wr_slice[2]),
    .port_wr_addr  (spine_wr_addr[2]),
    .port_wr_data  (spine_wr_data[2]),
    .lb_rd_valid   (lb_rd_valid[2]),
    .lb_rd_slice   (lb_rd_slice[2]),
    .lb_rd_addr    (lb_rd_addr[2]),
    .lb_wr_valid   (lb_wr_valid[2]),
    .lb_wr_slice   (lb_wr_slice[2]),
    .lb_wr_addr    (lb_wr_addr[2]),
    .lb_wr_data    (lb_wr_data[2]),
    .lb_rd_data    (lb_rd_data[2]),
    .port_rd_data  (spine_rd_data[2])
  );

  lb_ctrl u_lb2 (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .scan_en  (scan_en),
    .rd_valid (lb_rd_valid[2]),
    .rd_slice (lb_rd_slice[2]),
    .rd_addr  (lb_rd_addr[2]),
    .wr_valid (lb_wr_valid[2]),
    .wr_slice (lb_wr_slice[2]),
    .wr_addr  (lb_wr_addr[2]),
    .wr_data  (lb_wr_data[2]),
    .rd_data  (lb_rd_data[2])
  );

  // port 3
  pix_fifo u_fifo3 (
    .clk_pix      (clk_pix),
    .rst_pix_n    (rst_fifo_pix_n),
    .pix_accept   (pix_accept),
    .pix_data     (pix3_data),
    .pix_sof      (pix3_sof),
    .pix_sol      (pix3_sol),
    .pix_valid    (pix3_valid),
    .pix_ready    (pix3_ready),
    .clk_core     (clk_core),
    .rst_core_n   (rst_fifo_core_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid[3]),
    .in_data      (in_data[3]),
    .in_ready     (in_ready[3]),
    .error_rst_pix_n  (rst_error_pix_n),
    .error_rst_core_n (rst_error_core_n),
    .overflow     (fifo_overflow[3])
  );

  port_engine u_port3 (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .tx_clk       (tx_clk3),
    .rst_tx_n     (rst_tx3_n),
    .in_valid     (in_valid[3]),
    .in_data      (in_data[3]),
    .in_ready     (in_ready[3]),
    .lb_rd_valid  (port_rd_valid[3]),
    .lb_rd_slice  (port_rd_slice[3]),
    .lb_rd_addr   (port_rd_addr[3]),
    .lb_rd_data   (port_rd_data[3]),
    .lb_wr_valid  (port_wr_valid[3]),
    .lb_wr_slice  (port_wr_slice[3]),
    .lb_wr_addr   (port_wr_addr[3]),
    .lb_wr_data   (port_wr_data[3]),
    .cs_mark      (cs_mark[7:6]),
    .cs_release   (cs_release),
    .cs_sof_ready (cs_sof_ready[3]),
    .cs_sof_go    (cs_sof_go),
    .cs_abort     (cs_abort),
    .cs_err       (cs_err[15:12]),
    .cs_busy      (cs_busy[3]),
    .cfg_wr_valid (cfg_wr_valid),
    .cfg_wr_addr  (cfg_wr_addr),
    .cfg_wr_data  (cfg_wr_data),
    .phy_data     (port_pins[3][15:0]),
    .phy_ctrl     (port_pins[3][17:16]),
    .fwd_clk      (),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[91:69]),
    .scan_out     (port_scan_out[3])
  );

  lb_spine u_lb_spine_port3 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (port_rd_valid[3]),
    .port_rd_slice (port_rd_slice[3]),
    .port_rd_addr  (port_rd_addr[3]),
    .port_wr_valid (port_wr_valid[3]),
    .port_wr_slice (port_wr_slice[3]),
    .port_wr_addr  (port_wr_addr[3]),
    .port_wr_data  (port_wr_data[3]),
    .lb_rd_valid   (spine_rd_valid[3]),
    .lb_rd_slice   (spine_rd_slice[3]),
    .lb_rd_addr    (spine_rd_addr[3]),
    .lb_wr_valid   (spine_wr_valid[3]),
    .lb_wr_slice   (spine_wr_slice[3]),
    .lb_wr_addr    (spine_wr_addr[3]),
    .lb_wr_data    (spine_wr_data[3]),
    .lb_rd_data    (spine_rd_data[3]),
    .port_rd_data  (port_rd_data[3])
  );

  lb_spine u_lb_spine_mid3 (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .port_rd_valid (spine_rd_valid[3]),
    .port_rd_slice (spine_rd_slice[3]),
    .port_rd_addr  (spine_rd_addr[3]),
    .port_wr_valid (spine_wr_valid[3]),
    .port_wr_slice (spine_wr_slice[3]),
    .port_wr_addr  (spine_wr_addr[3]),
    .port_wr_data  (spine_wr_data[3]),
    .lb_rd_valid   (lb_rd_valid[3]),
    .lb_rd_slice   (lb_rd_slice[3]),
    .lb_rd_addr    (lb_rd_addr[3]),
    .lb_wr_valid   (lb_wr_valid[3]),
    .lb_wr_slice   (lb_wr_slice[3]),
    .lb_wr_addr    (lb_wr_addr[3]),
    .lb_wr_data    (lb_wr_data[3]),
    .lb_rd_data    (lb_rd_data[3]),
    .port_rd_data  (spine_rd_data[3])
  );

  lb_ctrl u_lb3 (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .scan_en  (scan_en),
    .rd_valid (lb_rd_valid[3]),
    .rd_slice (lb_rd_slice[3]),
    .rd_addr  (lb_rd_addr[3]),
    .wr_valid (lb_wr_valid[3]),
    .wr_slice (lb_wr_slice[3]),
    .wr_addr  (lb_wr_addr[3]),
    .wr_data  (lb_wr_data[3]),
    .rd_data  (lb_rd_data[3])
  );

  // frame control
  chunk_sched u_chunk_sched (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .cs_mark        (cs_mark),
    .cs_sof_ready   (cs_sof_ready),
    .cs_err         (cs_err),
    .cs_busy        (cs_busy),
    .cs_release     (cs_release),
    .cs_sof_go      (cs_sof_go),
    .cs_abort       (cs_abort),
    .set_valid      (set_valid),
    .broadcast_busy (broadcast_busy),
    .enable         (enable),
    .commit_busy    (commit_flag),
    .pix_accept     (pix_accept),
    .port_busy      (port_busy),
    .fifo_overflow  (fifo_overflow),
    .fifo_rst_n     (rst_fifo_core_n),
    .pix_rst_n      (rst_pix_core_n),
    .error_rst_n    (rst_error_core_n),
    .error_valid    (core_error_valid),
    .error_bits     (core_error_bits),
    .error_ready    (core_error_ready)
  );

  sync_handshake #(.WIDTH(18)) u_error_sync (
    .src_clk   (clk_core),
    .src_rst_n (rst_error_core_n),
    .src_valid (core_error_valid),
    .src_ready (core_error_ready),
    .src_data  (core_error_bits),
    .dst_clk   (pclk),
    .dst_rst_n (rst_apb_sync_n),
    .dst_valid (apb_error_valid),
    .dst_data  (apb_error_bits)
  );

  // registers and parameter broadcast
  apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (rst_apb_sync_n),
    .scan_en         (scan_en),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .committed       (committed),
    .commit_done     (commit_done),
    .transfer_busy   (transfer_busy),
    .snapshot_index  (snapshot_index),
    .snapshot_word   (snapshot_word),
    .enable          (enable),
    .commit_flag     (commit_flag),
    .core_set_valid  (set_valid),
    .port_busy       (port_busy),
    .core_link_rst_n (rst_cfg_pclk_n),
    .error_valid     (apb_error_valid),
    .error_bits      (apb_error_bits)
  );

  cfg_bcast u_cfg_bcast (
    .pclk           (pclk),
    .rst_pclk_n     (rst_cfg_pclk_n),
    .committed      (committed),
    .commit_done    (commit_done),
    .transfer_busy  (transfer_busy),
    .snapshot_index (snapshot_index),
    .snapshot_word  (snapshot_word),
    .clk_core       (clk_core),
    .rst_core_n     (rst_cfg_core_n),
    .cfg_wr_valid   (cfg_wr_valid),
    .cfg_wr_addr    (cfg_wr_addr),
    .cfg_wr_bits    (cfg_wr_bits),
    .set_valid      (set_valid),
    .broadcast_busy (broadcast_busy)
  );

  // Constant word bits are tied at the top, where each partition pin gets a tie cell of its own.
  assign cfg_wr_data = {10'd0, cfg_wr_bits[18:13], 3'd0, cfg_wr_bits[12:0]};

  // PHY output stages in the band
  band_stage u_band0 (.tx_clk(tx_clk0), .word(port_pins[0]), .phy_data(phy0_data), .phy_ctrl(phy0_ctrl), .fwd_clk(fwd_clk0));
  band_stage u_band1 (.tx_clk(tx_clk1), .word(port_pins[1]), .phy_data(phy1_data), .phy_ctrl(phy1_ctrl), .fwd_clk(fwd_clk1));
  band_stage u_band2 (.tx_clk(tx_clk2), .word(port_pins[2]), .phy_data(phy2_data), .phy_ctrl(phy2_ctrl), .fwd_clk(fwd_clk2));
  band_stage u_band3 (.tx_clk(tx_clk3), .word(port_pins[3]), .phy_data(phy3_data), .phy_ctrl(phy3_ctrl), .fwd_clk(fwd_clk3));

endmodule
