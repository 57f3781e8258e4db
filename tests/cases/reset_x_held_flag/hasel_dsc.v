// Stand-in top whose apb_pslverr comes from a flop with no reset that holds its own value
module hasel_dsc (
  input clk_core, rst_core_n, clk_pix, rst_pix_n, pclk, rst_apb_n,
  input tx_clk0, rst_tx0_n, tx_clk1, rst_tx1_n, tx_clk2, rst_tx2_n, tx_clk3, rst_tx3_n,
  input [59:0] pix0_data, input pix0_sof, pix0_sol, pix0_valid, output pix0_ready,
  input [59:0] pix1_data, input pix1_sof, pix1_sol, pix1_valid, output pix1_ready,
  input [59:0] pix2_data, input pix2_sof, pix2_sol, pix2_valid, output pix2_ready,
  input [59:0] pix3_data, input pix3_sof, pix3_sol, pix3_valid, output pix3_ready,
  input [11:0] apb_paddr, input apb_psel, apb_penable, apb_pwrite, input [31:0] apb_pwdata,
  output [31:0] apb_prdata, output apb_pready, apb_pslverr,
  output [15:0] phy0_data, output [1:0] phy0_ctrl, output fwd_clk0,
  output [15:0] phy1_data, output [1:0] phy1_ctrl, output fwd_clk1,
  output [15:0] phy2_data, output [1:0] phy2_ctrl, output fwd_clk2,
  output [15:0] phy3_data, output [1:0] phy3_ctrl, output fwd_clk3,
  input scan_en, test_mode, input [103:0] scan_in, output [103:0] scan_out
);
  wire held_n, held;

  // error flag without a reset
  DFFHQNx1_ASAP7_75t_R u_flag (.CLK(pclk), .D(held), .QN(held_n));
  INVx1_ASAP7_75t_R u_flag_inv (.A(held_n), .Y(held));
  assign apb_pslverr = held;
  AND2x2_ASAP7_75t_R u_ready (.A(rst_apb_n), .B(1'b1), .Y(apb_pready));

  assign {pix3_ready, pix2_ready, pix1_ready, pix0_ready} = 4'b0;
  assign apb_prdata = 32'b0;
  assign {phy0_data, phy1_data, phy2_data, phy3_data} = 64'b0;
  INVx1_ASAP7_75t_R u_fwd0 (.A(tx_clk0), .Y(fwd_clk0));
  INVx1_ASAP7_75t_R u_fwd1 (.A(tx_clk1), .Y(fwd_clk1));
  INVx1_ASAP7_75t_R u_fwd2 (.A(tx_clk2), .Y(fwd_clk2));
  INVx1_ASAP7_75t_R u_fwd3 (.A(tx_clk3), .Y(fwd_clk3));
  port_engine u_port0 (.rst_core_n(rst_core_n), .phy_ctrl(phy0_ctrl));
  port_engine u_port1 (.rst_core_n(rst_core_n), .phy_ctrl(phy1_ctrl));
  port_engine u_port2 (.rst_core_n(rst_core_n), .phy_ctrl(phy2_ctrl));
  port_engine u_port3 (.rst_core_n(rst_core_n), .phy_ctrl(phy3_ctrl));
  assign scan_out = 104'b0;
endmodule

// Stand-in partition that drives its handshake pins low
module port_engine (
  input rst_core_n,
  output in_ready, lb_rd_valid, lb_wr_valid, cs_sof_ready, cs_busy,
  output [1:0] cs_mark, output [3:0] cs_err, output [1:0] phy_ctrl
);
  assign {in_ready, lb_rd_valid, lb_wr_valid, cs_sof_ready, cs_busy} = 5'b0;
  assign cs_mark = 2'b0;
  assign cs_err = 4'b0;
  assign phy_ctrl = 2'b0;
endmodule
