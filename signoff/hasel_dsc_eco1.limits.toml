# Hasel-DSC top level after its first functional change (ECO 1): the specification's limits, unchanged from the signed-off top
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_64x64 = 1.5 }

# functional periods
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = ["clk_pix"]
modes = ["func"]
period_ns = 3.922

[[timing.clock]]
name = ["tx_clk*", "fwd_clk*"]
modes = ["func"]
period_ns = 2.469

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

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
name = ["clk_pix"]
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = ["tx_clk*"]
uncertainty_ns = [0.008, 0.060]

# the PHY window check launches data and forwarded clock on one tx_clk edge, so its jitter is common
[[timing.clock]]
name = ["fwd_clk*"]
uncertainty_ns = [0.008, 0.008]

[[timing.clock]]
name = ["pclk"]
uncertainty_ns = [0.008, 0.250]

# PHY outputs: within 25 ps of the forwarded clock's falling edge at the pin, at SS and FF
[[timing.port]]
name = ["phy*"]
modes = ["func"]
output_ns = [0.025, -0.025]
against = "pin"

# pixel streams
[[timing.port]]
name = ["pix*"]
modes = ["func"]
input_ns = [0.0, 1.76]
output_ns = [0.0, 1.76]

# APB3
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# any other port: half the period of its clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift at 100 MHz: half the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained pixel rate of the slowest port, from the testbench's workload run
[[goal]]
figure = "bench_port_mpx_per_s"
min = 510.0

# L-shaped outline frozen with the RTL: die 696.33 x 279.18 um with a 465.05 x 102.06 um notch;
# the figure counts the bounding box
[[goal]]
figure = "die_area_um2"
max = 194402.0
