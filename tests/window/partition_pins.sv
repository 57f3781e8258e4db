// PHY pin checks on every partition instance
// A partition pin that moved late would be retimed by the band's flops, so the block's pins
// alone cannot show it. The signoff bench may not reach inside the design, so this stands apart.
bind port_engine phy_pin_check #(.RESET_EDGES(2)) u_pin_check (
  .tx_clk     (tx_clk),
  .rst_tx_n   (rst_tx_n),
  .rst_core_n (rst_core_n),
  .phy_data   (phy_data),
  .phy_ctrl   (phy_ctrl),
  .fwd_clk    (fwd_clk)
);
