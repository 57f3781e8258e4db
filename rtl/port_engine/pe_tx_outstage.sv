// PHY output stage of the port: data, control and forwarded clock.
// Every data and control pin comes straight from a rising-edge flop, and the forwarded clock is
// tx_clk through a chain of five inverters. The flow hangs the flops and the chain on one leaf
// of the tx_clk tree, so the window check gets the common tree back as credit and compares only
// the flop's clock-to-output with the chain. The chain's length sets where the pins change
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
  logic [3:0]  fwd_chain;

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
  // Kit cells keep the chain as drawn. Its last three inverters are the weaker ones, which put
  // the forwarded clock's falling edge in the middle of the pins' rising and falling edges at SS
  // and FF. The flow moves the chain and the pin flops to SLVT.
  INVx1_ASAP7_75t_R u_fwd_inv0 (
    .A (tx_clk),
    .Y (fwd_chain[0])
  );

  INVx1_ASAP7_75t_R u_fwd_inv1 (
    .A (fwd_chain[0]),
    .Y (fwd_chain[1])
  );

  INVxp67_ASAP7_75t_R u_fwd_inv2 (
    .A (fwd_chain[1]),
    .Y (fwd_chain[2])
  );

  INVxp67_ASAP7_75t_R u_fwd_inv3 (
    .A (fwd_chain[2]),
    .Y (fwd_chain[3])
  );

  INVxp67_ASAP7_75t_R u_fwd_inv4 (
    .A (fwd_chain[3]),
    .Y (fwd_clk)
  );

  assign phy_ctrl = pin_word[17:16];
  assign phy_data = pin_word[15:0];

endmodule
