# Hasel-DSC top level after ECO 1 (ERROR_MASK and STATUS[3]): sign-off configuration
include = "signoff/hasel_dsc_eco1.limits.toml"
design = "designs/hasel_dsc_eco1.json"
patience = 4

# run: the build folder of the ECO; base: the signed-off routed top it starts from
[vars]
run = "main"
base = "build/flow/main/hasel_dsc"

# files.synth is the netlist of the patched RTL, which equiv compares the final netlist with
[files]
synth = "build/flow/$run/eco1/hasel_dsc/1_synth.v"
odb = "build/flow/$run/eco1/hasel_dsc/6_final.odb"
gds = "build/flow/$run/eco1/hasel_dsc/6_final.gds"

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

# What the ECO keeps from the signed-off routed top
# The except list names the new ERROR_MASK flops, which are new sinks of the pclk tree, the cells of
# the old read-data cones that drive nothing once the new cones are in (the ECO stage lists them
# under "cells removed" in reports/7_eco1_changes.txt), and one inverter that slew repair upsized.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apb_regs.error_mask*",
  "u_apb_regs._7769_",
  "u_apb_regs._7857_", "u_apb_regs._7861_", "u_apb_regs._7862_", "u_apb_regs._7863_", "u_apb_regs._7880_", "u_apb_regs._7882_",
  "u_apb_regs._7890_", "u_apb_regs._7895_", "u_apb_regs._7896_", "u_apb_regs._7898_", "u_apb_regs._7901_", "u_apb_regs._7902_",
  "u_apb_regs._7903_", "u_apb_regs._7904_", "u_apb_regs._7907_", "u_apb_regs._7909_", "u_apb_regs._7910_", "u_apb_regs._7915_",
  "u_apb_regs._7916_", "u_apb_regs._7921_", "u_apb_regs._7923_", "u_apb_regs._7924_", "u_apb_regs._7925_", "u_apb_regs._7930_",
  "u_apb_regs._7935_", "u_apb_regs._7936_", "u_apb_regs._7941_", "u_apb_regs._7942_", "u_apb_regs._7943_", "u_apb_regs._7944_",
  "u_apb_regs._7946_", "u_apb_regs._7947_", "u_apb_regs._7952_", "u_apb_regs._7962_", "u_apb_regs._7963_", "u_apb_regs._7974_",
  "u_apb_regs._7975_", "u_apb_regs._7976_", "u_apb_regs._7986_", "u_apb_regs._7987_", "u_apb_regs._7988_", "u_apb_regs._7992_",
  "u_apb_regs._7993_", "u_apb_regs._7994_", "u_apb_regs._8000_", "u_apb_regs._8001_", "u_apb_regs._8007_", "u_apb_regs._8009_",
  "u_apb_regs._8010_", "u_apb_regs._8022_", "u_apb_regs._8023_", "u_apb_regs._8024_", "u_apb_regs._8054_", "u_apb_regs._8055_",
  "u_apb_regs._8056_", "u_apb_regs._8057_", "u_apb_regs._8070_", "u_apb_regs._8071_", "u_apb_regs._8072_", "u_apb_regs._8081_",
  "u_apb_regs._8087_", "u_apb_regs._8088_", "u_apb_regs._8089_", "u_apb_regs._8092_", "u_apb_regs._8093_", "u_apb_regs._8094_",
  "u_apb_regs._8095_", "u_apb_regs._8096_", "u_apb_regs._8132_", "u_apb_regs._8133_", "u_apb_regs._8134_", "u_apb_regs._8153_",
  "u_apb_regs._8160_", "u_apb_regs._8161_", "u_apb_regs._8162_", "u_apb_regs._8168_", "u_apb_regs._8169_", "u_apb_regs._8170_",
  "u_apb_regs._8172_", "u_apb_regs._8173_", "u_apb_regs._8174_", "u_apb_regs._8177_", "u_apb_regs._8178_", "u_apb_regs._8179_",
  "u_apb_regs._8180_", "u_apb_regs._8181_", "u_apb_regs._8182_", "u_apb_regs._8183_", "u_apb_regs._8184_", "u_apb_regs._8185_",
  "u_apb_regs._8186_", "u_apb_regs._8187_", "u_apb_regs._8192_", "u_apb_regs._8193_", "u_apb_regs._8196_", "u_apb_regs._8197_",
  "u_apb_regs._8198_", "u_apb_regs._8203_", "u_apb_regs._8204_", "u_apb_regs._8205_", "u_apb_regs._8206_", "u_apb_regs._8207_",
  "u_apb_regs._8208_", "u_apb_regs._8209_", "u_apb_regs._8230_", "u_apb_regs._8231_", "u_apb_regs._8232_", "u_apb_regs._8233_",
  "u_apb_regs._8234_", "u_apb_regs._8235_", "u_apb_regs._8236_", "u_apb_regs._8237_", "u_apb_regs._8238_", "u_apb_regs._8239_",
  "u_apb_regs._8240_", "u_apb_regs._8241_", "u_apb_regs._8242_", "u_apb_regs._8243_", "u_apb_regs._8245_", "u_apb_regs._8246_",
  "u_apb_regs._8247_", "u_apb_regs._8248_", "u_apb_regs._8249_", "u_apb_regs._8254_", "u_apb_regs._8255_", "u_apb_regs._8258_",
  "u_apb_regs._8259_", "u_apb_regs._8260_", "u_apb_regs._8265_", "u_apb_regs._8266_", "u_apb_regs._8267_", "u_apb_regs._8268_",
  "u_apb_regs._8269_", "u_apb_regs._8270_", "u_apb_regs._8271_", "u_apb_regs._8276_", "u_apb_regs._8281_", "u_apb_regs._8282_",
  "u_apb_regs._8283_", "u_apb_regs._8286_", "u_apb_regs._8287_", "u_apb_regs._8288_", "u_apb_regs._8289_", "u_apb_regs._8291_",
  "u_apb_regs._8300_", "u_apb_regs._8301_", "u_apb_regs._8302_", "u_apb_regs._8306_", "u_apb_regs._8307_", "u_apb_regs._8308_",
  "u_apb_regs._8328_", "u_apb_regs._8332_", "u_apb_regs._8333_", "u_apb_regs._8334_", "u_apb_regs._8339_", "u_apb_regs._8340_",
  "u_apb_regs._8345_", "u_apb_regs._8346_", "u_apb_regs._8347_", "u_apb_regs._8348_", "u_apb_regs._8354_", "u_apb_regs._8359_",
  "u_apb_regs._8360_", "u_apb_regs._8361_", "u_apb_regs._8364_", "u_apb_regs._8365_", "u_apb_regs._8366_", "u_apb_regs._8367_",
  "u_apb_regs._8368_", "u_apb_regs._8408_", "u_apb_regs._8409_", "u_apb_regs._8414_", "u_apb_regs._8418_", "u_apb_regs._8419_",
  "u_apb_regs._8420_", "u_apb_regs._8425_", "u_apb_regs._8426_", "u_apb_regs._8427_", "u_apb_regs._8428_", "u_apb_regs._8429_",
  "u_apb_regs._8430_", "u_apb_regs._8435_", "u_apb_regs._8439_", "u_apb_regs._8440_", "u_apb_regs._8441_", "u_apb_regs._8446_",
  "u_apb_regs._8447_", "u_apb_regs._8448_", "u_apb_regs._8449_", "u_apb_regs._8450_", "u_apb_regs._8452_", "u_apb_regs._8493_",
  "u_apb_regs._8553_", "u_apb_regs._8554_", "u_apb_regs._8555_", "u_apb_regs._8556_", "u_apb_regs._8557_", "u_apb_regs._8558_",
  "u_apb_regs._8688_",
]
reason = "ERROR_MASK adds 19 pclk flops, each hung on the nearest leaf of the pclk register tree; the read-data cones of apb_prdata[18:0] are taken from the resynthesized netlist, and 199 cells of the old ones drive nothing afterwards and go; u_apb_regs._7769_ (INVx1 to INVx2) drives a decode that gained loads, and legalizing its larger cell moved it one site west"

# ECO bounds, from the synthesized difference
# The patched netlist's cones of the 38 changed inputs (19 ERROR_MASK data inputs, 19 read-data
# inputs) hold 458 cells with no equal in the signed-off netlist: 19 flops and 439 gates. Slew
# repair adds 10 buffers on the nets that gained loads, and hold repair 15 buffers on new or
# rewired inputs.
[[goal]]
figure = "cells_added"
max = 483

# the old read-data cells that drive nothing once the new cones are in
[[goal]]
figure = "cells_removed"
max = 199

# every start cell is held during the ECO's placement but the one upsized inverter
[[goal]]
figure = "cells_moved"
max = 1

# slew repair: an APB input buffer and two decode inverters whose nets gained loads
[[goal]]
figure = "cells_resized"
max = 3

# the nets of the added, removed and rewired cells (922 in the ECO stage's count), and the nets
# beside them that the router ripped up and routed again (frozen counted 1,292 in all)
[[goal]]
figure = "nets_rerouted"
max = 1292
