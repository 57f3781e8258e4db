// PHY output stage of the port: data, control and forwarded clock.
// Every data and control pin comes straight from a rising-edge flop, and the forwarded clock is
// tx_clk through an inverter and a delay cell. The flow hangs the flops and the chain on one leaf
// of the tx_clk tree, so the window check gets the common tree back as credit and compares only
// the flop's clock-to-output with the chain. The chain's delay sets where the pins change
// within the window.
module pe_tx_outstage (
  input  logic        tx_clk,
  input  logic [17:0] next_word,
  output logic [15:0] phy_data,
  output logic [1:0]  phy_ctrl,
  output logic        fwd_clk
);

  logic [17:0] next_word_n;
  logic [17:0] pin_word;
  logic        fwd_clk_n;

  // pin flops
  // Kit flops drive the pins from QN with nothing between, which synthesis would not promise.
  // They follow next_word, which is reset in the transmit domain, and need no reset of their own.
  assign next_word_n = ~next_word;

  for (genvar i = 0; i < 18; i++) begin : g_pin
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (tx_clk),
      .D   (next_word_n[i]),
      .QN  (pin_word[i])
    );
  end

  // forwarded clock chain
  // An inverter and a delay cell, sized so that the forwarded clock's falling edge sits between
  // the pins' rising and falling edges at SS and FF. Two cells leave few wires on the clock's
  // side. The flow moves the chain and the pin flops to SLVT. With INVx2 the routed partition
  // r9 had the edge 2.9 ps early at SS; INVx1 sets it about 2 ps later (placed partition r8).
  INVx1_ASAP7_75t_R u_fwd_inv (
    .A (tx_clk),
    .Y (fwd_clk_n)
  );

  HB3xp67_ASAP7_75t_R u_fwd_delay (
    .A (fwd_clk_n),
    .Y (fwd_clk)
  );

  assign phy_ctrl = pin_word[17:16];
  assign phy_data = pin_word[15:0];

endmodule
