// Glitch-free 2:1 output multiplexer of a PHY pin, select on tx_clk.
// The consensus term (in_high AND in_low) holds a steady 1 while the select changes, which
// a plain AND-OR multiplexer can drop. Kit cells are instantiated so that synthesis keeps
// the redundant term and the constraints can find every pin's cell by this module's name.
// The select reaches A1 through an AND gate and B1 through a NAND gate of matched delay, so a
// pin rises and falls at nearly the same time after the select edge. With enable low the
// low input is selected for good (test mode).
module pe_tx_outmux (
  input  logic sel,
  input  logic enable,
  input  logic in_high,
  input  logic in_low,
  output logic out
);

  logic sel_high;
  logic sel_low;

  AND2x2_ASAP7_75t_R u_select_high (
    .A (sel),
    .B (enable),
    .Y (sel_high)
  );

  NAND2x2_ASAP7_75t_R u_select_low (
    .A (sel),
    .B (enable),
    .Y (sel_low)
  );

  AO222x2_ASAP7_75t_R u_mux (
    .A1 (sel_high),
    .A2 (in_high),
    .B1 (sel_low),
    .B2 (in_low),
    .C1 (in_high),
    .C2 (in_low),
    .Y  (out)
  );

endmodule
