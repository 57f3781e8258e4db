// Two-chain scan block whose third flop on chain 1 has its scan enable tied low
module scan_demo (clk_core, tx_clk, rst_core_n, scan_en, test_mode, data_in, scan_in, scan_out);
  input clk_core;
  input tx_clk;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, b1, f0, f1, f2, i1;

  // chain 0 on clk_core, through a hold buffer
  SDFHx1_ASAP7_75t_R \core_a_reg (.CLK(clk_core), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  HB1xp67_ASAP7_75t_R hold1 (.A(q0), .Y(b1));
  SDFHx1_ASAP7_75t_R \core_b_reg (.CLK(clk_core), .D(q0), .SE(scan_en), .SI(b1), .QN(q1));
  SDFHx1_ASAP7_75t_L \core_c_reg (.CLK(clk_core), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
  assign scan_out[0] = q2;

  // chain 1 on tx_clk, falling-edge flop first, with an inverter from repair
  SDFLx1_ASAP7_75t_R \tx_fall_reg (.CLK(tx_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(f0));
  INVx1_ASAP7_75t_R repair2 (.A(f0), .Y(i1));
  SDFHx1_ASAP7_75t_R \tx_rise_reg (.CLK(tx_clk), .D(data_in), .SE(scan_en), .SI(i1), .QN(f1));
  SDFHx1_ASAP7_75t_R \tx_last_reg (.CLK(tx_clk), .D(data_in), .SE(1'b0), .SI(f1), .QN(f2));
  assign scan_out[1] = f2;
endmodule
