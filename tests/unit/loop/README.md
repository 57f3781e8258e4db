# Coding pipeline unit bench

`tests/unit/loop/run.sh [case ...]` builds `pe_code_tb` with Verilator, writes each case's vectors
from the reference model (`make_vectors.py`) and runs it twice, without and with 30% random input
gaps. Every group record and every written-back pixel of port 0's two slices is compared with the
model. Cases are the model's (tests/cases) or a case file such as `narrow.json` (12-pixel slices,
which exercise `line_hold`). A last run codes four frames in a row, each started once `code_idle`
is 1 and with its own parameters. `+write_land=N` delays the behavioural line buffer's writes.

`synth.tcl`, `sta.tcl`, `repair.tcl`, `place.tcl` and `place_timing.tcl` give a quick cell count and timing of
`pe_code` alone on the ASAP7 SS libraries; they expect the libraries unpacked in build/loop/lib.
