// PHY output stage of one port in the top's band, under its partition.
// The partition's pins feed rising-edge flops at the block pins, and the forwarded clock is
// tx_clk through an inverter and a delay cell. The flow hangs flops and chain on one leaf of the
// top's own tx_clk tree, so the window check gets the whole tree back as common path, which a
// partition's Liberty view cannot give.
module band_stage (
  input  logic        tx_clk,
  input  logic [17:0] word,
  output logic [15:0] phy_data,
  output logic [1:0]  phy_ctrl,
  output logic        fwd_clk
);

  logic [17:0] word_n;
  logic [17:0] pin_word;
  logic        fwd_clk_n;

  // pin flops
  // Kit flops drive the pins from QN with nothing between. Like the partition's pin flops they
  // have no reset: they follow the partition's pins, which are idle from the first edge of a
  // transmit reset.
  assign word_n = ~word;

  for (genvar i = 0; i < 18; i++) begin : g_pin
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (tx_clk),
      .D   (word_n[i]),
      .QN  (pin_word[i])
    );
  end

  // forwarded clock chain
  // Sized on the top's tree stage (b2): INVx1 with HB2xp67 put the edge 8.9 ps early at SS
  // against the scan flops' slower clock-to-output, INVx1 with HB3xp67 1.6 ps late; INVx2 with
  // HB3xp67 sits between them.
  INVx2_ASAP7_75t_R u_fwd_inv (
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
