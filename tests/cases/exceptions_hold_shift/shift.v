// Two scan flops of one chain, the second clocked 12 buffers late
module exceptions_hold_shift (clk, scan_en, scan_in, d, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  output scan_out;

  wire word_n;
  wire [12:0] late;

  assign late[0] = clk;

  BUFx2_ASAP7_75t_R u_late_0 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_late_1 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_late_2 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_late_3 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_late_4 (.A(late[4]), .Y(late[5]));
  BUFx2_ASAP7_75t_R u_late_5 (.A(late[5]), .Y(late[6]));
  BUFx2_ASAP7_75t_R u_late_6 (.A(late[6]), .Y(late[7]));
  BUFx2_ASAP7_75t_R u_late_7 (.A(late[7]), .Y(late[8]));
  BUFx2_ASAP7_75t_R u_late_8 (.A(late[8]), .Y(late[9]));
  BUFx2_ASAP7_75t_R u_late_9 (.A(late[9]), .Y(late[10]));
  BUFx2_ASAP7_75t_R u_late_10 (.A(late[10]), .Y(late[11]));
  BUFx2_ASAP7_75t_R u_late_11 (.A(late[11]), .Y(late[12]));

  SDFHx1_ASAP7_75t_R u_word (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(word_n));
  SDFHx1_ASAP7_75t_R u_next (.CLK(late[12]), .D(d), .SE(scan_en), .SI(word_n), .QN(scan_out));
endmodule
