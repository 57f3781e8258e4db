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
lib = { slow = "build/flow/$run/port_engine/port_engine_slow.lib", typical = "build/flow/$run/port_engine/port_engine_typical.lib", fast = "build/flow/$run/port_engine/port_engine_fast.lib" }
# the partition's own whole run, which make signoff writes beside the top's
report = "build/flow/signoff/$run/port_engine/report.json"

[[mode]]
name = "func"
sdc = ["constraints/hasel_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hasel_dsc.shift.sdc"]

# clock-domain crossings
# The partitions synchronize their own resets, which their own sign-off checks.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tx0_n", "rst_tx1_n", "rst_tx2_n", "rst_tx3_n"]
to = ["u_port*.rst_core_n", "u_port*.rst_tx_n"]
modes = ["func"]
reason = "each partition releases its resets through its own reset synchronizers, which the partition's crossing check finds"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pix_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in every domain of the top that uses it; the transmit resets go only to the partitions"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
to = ["u_port*.scan_in*"]
modes = ["func"]
reason = "scan inputs move only in shift mode; in functional mode scan_en holds every scan multiplexer inside the partitions on its functional input"

[[crossing]]
scheme = "synchroniser"
from = ["*gray*", "u_fifo*.read_pointer", "u_fifo*.write_pointer"]
reason = "Gray-coded FIFO pointers, whose source moves by at most one per cycle, so one bit changes at a time; the top bit of a Gray count equals the binary count's, so synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["*toggle*"]
reason = "toggles of pulse synchronizers and handshakes, at least three destination cycles apart"

[[crossing]]
scheme = "synchroniser"
from = ["*request_seen"]
reason = "handshake acknowledges, which follow the request toggle once per transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_flag", "u_apb_regs.enable", "u_cfg_bcast.set_valid", "u_chunk_sched.pix_accept", "u_chunk_sched.port_busy", "u_fifo*.core_alive", "u_fifo*.pix_alive"]
reason = "status and control levels that hold for many destination cycles; the alive flags rise once a side leaves reset and fall only with its reset"

[[crossing]]
scheme = "qualified"
from = ["*held_data*"]
reason = "parameter words held in the source domain until the destination has registered them and acknowledged"

# unused register bits
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these bits except ID, whose constant 0x48445343 has 0 there (Ports and registers, Registers)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "access is by word, so the two low address bits are ignored, and no writable field lies above bit 21 (Ports and registers, Registers)"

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
reason = "QP never exceeds 19, so (QP + 1) >> 1 never exceeds 10: the commit check in apb_regs refuses initial_qp, flatness_qp and every max_qp above 19, and pe_ratectl clamps each group's QP to its range's max_qp or forces 19"

[[coverage.exclude]]
module = "pe_quant"
text = ["sum > $signed({4'b0000, maxval(c)})"]
reason = "the midpoint level is clamped to n = depth - ql bits in the stage before, so 2^(depth-1) + (a & (2^ql - 1)) plus the level shifted by ql stays within 0 to 2^depth - 1; only the registers' contents before their first load could exceed it"

[[coverage.exclude]]
module = "apb_regs"
text = ["CFG_BITS_PER_PIXEL: mask", "CFG_INITIAL_XMIT_DELAY: mask", "CFG_INITIAL_OFFSET: mask", "CFG_RC_MODEL_SIZE: mask", "CFG_FIRST_LINE_BPG_OFFSET: mask", "CFG_NFL_BPG_OFFSET: mask"]
reason = "word_mask is called only with constant word indices (the set layout's localparams and the fixed offsets of slice_width and bpp16), so these items are never evaluated at run time; the smoke run reads back every field's width"
