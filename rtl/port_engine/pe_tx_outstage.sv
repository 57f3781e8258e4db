// PHY output stage of the port: data, control and forwarded clock.
// Every pin leaves through its own multiplexer switched by tx_clk. For data and control the
// high input is a falling-edge flop that takes the next word half a cycle early and the low
// input a rising-edge flop that takes the same word at the edge, so each pin changes on the
// rising edge of tx_clk through the select arc. The forwarded clock selects constants.
// In test mode the data pins stay on the rising-edge flops, so they move only at the rising
// edge while the chains shift. The forwarded clock keeps running.
module pe_tx_outstage (
  input  logic        tx_clk,
  input  logic        test_mode,
  input  logic [17:0] next_word,
  output logic [15:0] phy_data,
  output logic [1:0]  phy_ctrl,
  output logic        fwd_clk
);

  logic [17:0] early_word;
  logic [17:0] edge_word;
  logic [17:0] pin_word;
  logic        data_enable;

  assign data_enable = ~test_mode;

  // Both flops follow next_word, which is reset in the rising-edge domain, and carry no reset
  // of their own. A reset of either would make them differ at the falling select edge and move
  // the pins there.
  always_ff @(negedge tx_clk) begin
    early_word <= next_word;
  end

  always_ff @(posedge tx_clk) begin
    edge_word <= next_word;
  end

  for (genvar i = 0; i < 18; i++) begin : g_pin
    pe_tx_outmux u_outmux (
      .sel     (tx_clk),
      .enable  (data_enable),
      .in_high (early_word[i]),
      .in_low  (edge_word[i]),
      .out     (pin_word[i])
    );
  end

  pe_tx_outmux u_fwd_outmux (
    .sel     (tx_clk),
    .enable  (1'b1),
    .in_high (1'b0),
    .in_low  (1'b1),
    .out     (fwd_clk)
  );

  assign phy_ctrl = pin_word[17:16];
  assign phy_data = pin_word[15:0];

endmodule
