# Hasel-DSC port engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# functional periods
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["tx_clk*", "fwd_clk*"]
modes = ["func"]
period_ns = 2.469

# scan shift: the tester drives every clock pin at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# uncertainty in every mode: [hold, setup]
[[timing.clock]]
name = ["clk_core"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tx_clk*"]
uncertainty_ns = [0.008, 0.060]

# the PHY window check launches data and forwarded clock on one tx_clk edge, so its jitter is common
[[timing.clock]]
name = ["fwd_clk*"]
uncertainty_ns = [0.008, 0.008]

# outline frozen with the RTL at 54% starting utilization: die 164.92 x 132.30 um
[[goal]]
figure = "die_area_um2"
max = 21820.0
