# port_engine partition: sign-off configuration
include = "signoff/port_engine.limits.toml"
design = "designs/port_engine.json"
# about 110,000 cells, tested in four copies by the top's bench
patience = 4

[vars]
run = "main"

[files]
synth = "build/flow/$run/port_engine/1_synth.v"
odb = "build/flow/$run/port_engine/6_final.odb"
gds = "build/flow/$run/port_engine/6_final.gds"

# rate buffers, the kit's register file behind its own model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the top's memories, which the top's testbench around the partition needs
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/port_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/port_engine.shift.sdc"]

# The FIFO's valid is needed in the cycle it arrives and the top drives it from a register, so
# the partition keeps half the period for it.
[[timing.port]]
name = ["in_valid"]
modes = ["func"]
input_pct = [0.0, 50.0]

# core interfaces: the top takes 60% of the period, the partition keeps 40%
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clock-domain crossings between clk_core and tx_clk
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in its own domain; the transmit reset also through one on clk_core, whose output the link takes through a synchronizer to judge a transmit reset against the frame"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.reset_chain[1]", "u_stream.u_link.link_request"]
reason = "the core reset and the link's flush request hold the transmit side in reset through its own reset synchronizer on tx_clk, which releases it"

[[crossing]]
scheme = "synchroniser"
from = ["*src_gray*"]
reason = "Gray-coded pointers and line counts; the source moves by at most one per cycle, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tx_reset*reset_chain*"]
reason = "the transmit side's reset level, acknowledged into the core domain as a level"

[[crossing]]
scheme = "qualified"
from = ["*entries*"]
reason = "frame descriptor words, written before the write pointer moves and read only behind the synchronized write pointer"

# scan flops and chains are inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"

# code that no legal input reaches, found by reading the RTL
[[coverage.exclude]]
module = "*"
text = ["chroma > 5'd10"]
reason = "QP never exceeds 19, so (QP + 1) >> 1 never exceeds 10: the top's commit check refuses initial_qp, flatness_qp and every max_qp above 19, and pe_ratectl clamps each group's QP to its range's max_qp or forces 19"

[[coverage.exclude]]
module = "pe_quant"
text = ["sum > $signed({4'b0000, maxval(c)})"]
reason = "the midpoint level is clamped to n = depth - ql bits in the stage before, so 2^(depth-1) + (a & (2^ql - 1)) plus the level shifted by ql stays within 0 to 2^depth - 1; only the registers' contents before their first load could exceed it"

# the port's error field to the scheduler is four bits wide, and its top bit is reserved
[[allow]]
what = "constant_output"
names = ["cs_err[3]"]
reason = "reserved bit of the error field, held at 0 (Ports and registers, Partition ports)"
