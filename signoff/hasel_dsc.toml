# Hasel-DSC top level: sign-off configuration
include = "signoff/hasel_dsc.limits.toml"
design = "designs/hasel_dsc.json"
patience = 4

[vars]
run = "main"

[files]
synth = "build/flow/$run/hasel_dsc/1_synth.v"
odb = "build/flow/$run/hasel_dsc/6_final.odb"
gds = "build/flow/$run/hasel_dsc/6_final.gds"

# input FIFOs and line buffers, the kit's memories behind their own models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# the rate buffers inside each port engine
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# the hardened partition, placed four times
[[macro]]
name = "port_engine"
lef = "build/flow/$run/port_engine/port_engine.lef"
gds = "build/flow/$run/port_engine/6_final.gds"
lib = { slow = "build/flow/$run/port_engine/port_engine_slow.lib", fast = "build/flow/$run/port_engine/port_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hasel_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hasel_dsc.shift.sdc"]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_apb_n", "rst_tx0_n", "rst_tx1_n", "rst_tx2_n", "rst_tx3_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain that uses it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_pix_n", "rst_apb_n", "rst_tx0_n", "rst_tx1_n", "rst_tx2_n", "rst_tx3_n"]
modes = ["shift"]
reason = "in test mode every reset synchronizer is bypassed and the flops take the reset straight from its pin, which the tester holds during shift"

[[crossing]]
scheme = "synchroniser"
from = ["*src_gray*", "*gray*"]
reason = "Gray-coded FIFO pointers; the source moves by at most one per cycle, so one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*toggle*"]
reason = "toggles of pulse synchronizers and handshakes, at least three destination cycles apart"

[[crossing]]
scheme = "qualified"
from = ["*held_data*"]
reason = "parameter words held in the source domain until the destination has registered them and acknowledged"

# scan flops and chains are inserted by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones and the chains are stitched after placement"
