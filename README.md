# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![top level after placement, run r2](runs/r2_hasel_dsc_place.png)

The design is **not signed off**. The RTL, its reference model and its testbench are complete and
agree bit for bit; both levels are synthesized and placed on their designed floorplans. The
partition is far above its planned size, and no clock tree, routing, GDS or full sign-off run
exists yet. What is closed and what is open is listed below.

## Targets and measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510.000 Mpx/s (12 bpp, full-range noise) | bench `+test=workload`, RTL of 5e31067 |
| Bench on the RTL | every run passes | 12 of 12 runs pass | signoff `--only bench`, 5e31067 |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 17 of 20 control (7 survivors, listed below) | signoff `--only bench,mutants`, eced01f |
| Model decodes its own streams | every case | 13 of 13 cases | `python3 model/hasel.py check`, 5e31067 |
| Partition cells (synthesis) | 28,000 planned, 84,000 at most | 103,679 (95,942 without buffers) | r2, 91b75df |
| Top cells (synthesis, own logic) | 15,000 planned, 45,000 at most | 17,270 | r2, 91b75df |
| Partition starting utilization | 54% | 54.0% (core 183.6 x 147.2 um) | r2, 91b75df |
| Partition placed setup, clk_core, SS | about -55 ps at worst | -17.2 ps | r2, 91b75df |
| Top placed setup, SS | about -55 ps at worst | -1,262.7 ps (scan inputs only, see r2) | r2, 91b75df |
| SLVT share | 32% at most | 16.3% partition, 12.2% top | r2, 91b75df |
| Scan chains | 700 flops at most | 1,682 a chain (13,937 flops on 8 chains) | r2, 91b75df |
| clk_core skew / insertion | 100 / 600 ps | not measured (no clock tree) | |
| tx_clk skew / insertion | 80 / 350 ps | not measured (no clock tree) | |
| PHY window, per-port table | ±25 ps at SS and FF | not measured (needs routed parasitics) | |
| Static IR drop | 1.0% partition, 2.0% top | not measured | |
| Channels between partitions | 12 um at most | about 11 um | r2, 91b75df |

The placed figures are at the slow corner with ideal clocks and placement-estimated wires
(runs/runs.rst). The RTL changes after 91b75df (shorter paths in the coding pipeline, 72097e7 to 7c2454d, and a
transmitter fix, 0c0ed73) have not been through the flow yet.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes and the design
  review table.
- Python reference model with an independent decoder; testbench vectors generated from it
  (`python3 model/hasel.py vectors`).
- Full RTL of both levels, behind wrappers for SRAMs, clock gates and synchronizers.
- Self-checking top-level testbench: twelve runs covering every serious review finding.
- Constraints for both modes and levels, ORFS synthesis and own Tcl stages through placement,
  sign-off configurations, CI.

## Open

Each open item stands in signoff/pending with its figure.

- The partition is 3.7 times its planned size and above the specification's synthesis bar. The
  history depth is at its lowest allowed value (8); block prediction, the look-ahead for
  flatness and the two-slice pipeline registers account for most of the rest.
- With 13,937 flops the partition needs more than its eight core scan chains of 700.
- Top placement: the channels between partitions lack supply straps, and the partitions' scan
  inputs miss their functional budgets.
- Not yet built: the scan shift simulation, clock trees, routing, GDS, hand-off views, the full
  sign-off run in both modes, flat timing, the per-port PHY table, the output-multiplexer
  select-before-data check and the four-state reset simulation.
- Seven mutants survive the bench (signoff's draw on eced01f): in the entropy coder (a slice A
  record inside slice B's end sequence), the FIFO overflow pulse synchronizer, the broadcast's word
  order, the rate buffer's write data while not written, the above-line window's chroma flags at a
  line start, the ingress's stray-word flag and the transmitter's line count (frames of more than
  8 lines). Reading the RTL suggests the first four change nothing at the ports; that is not
  proved, and the last three need better tests.
- The coding is not checked for conformance against the VESA C model, which is not on this
  machine; *Coding algorithm* lists where it differs from DSC 1.2a.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources and bench at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place` | synthesis, floorplan, power grid and placement of both levels under build/flow |
| `make signoff` | the sign-off command on both levels |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
