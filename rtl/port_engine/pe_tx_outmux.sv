// Glitch-free 2:1 output multiplexer of a PHY pin, select on tx_clk.
// The consensus term (in_high AND in_low) holds a steady 1 while the select changes, which
// a plain AND-OR multiplexer can drop. Kit cells are instantiated so that synthesis keeps
// the redundant term and the constraints can find every pin's cell by this module's name.
module pe_tx_outmux (
  input  logic sel,
  input  logic in_high,
  input  logic in_low,
  output logic out
);

  logic sel_n;

  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO222x2_ASAP7_75t_R u_mux (
    .A1 (sel),
    .A2 (in_high),
    .B1 (sel_n),
    .B2 (in_low),
    .C1 (in_high),
    .C2 (in_low),
    .Y  (out)
  );

endmodule
