# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![the top with its four partitions after routing, run t9](runs/t9_hasel_dsc_route.png)

The design is **not signed off**. The latest partition, r9 (RTL of 637de8c), is routed with a
redesigned PHY output stage and a clock tree of its own, and the top t9 is routed on it in the
same build folder, without ECO rounds and without a sign-off run yet. Flat across both levels at
SS, 68 of the 72 PHY pins hold the 25 ps window (one pin a port misses by 0.4 ps, against 45 ps
with the earlier stage), and clk_core reaches 631.8 ps of insertion and 118.1 ps of skew (600 /
100; 885.6 / 139.0 before). Figures of whole sign-off runs at the top are still those of t7b and
t7d on the earlier partition r6. Every figure names its run; this README describes the state at
the commit that adds it.

- **PHY output stage.** Each PHY pin now comes from an SLVT flop at the pin, and the forwarded
  clock from an inverter and a delay cell on the same leaf of the tx_clk tree, so sign-off
  credits the shared tree to both (doc/plan.rst, *Output stage and forwarded clock*, with the
  derivation of eight candidate stages and a review of the change). On r9 the partition's own
  window (22 ps) misses by 2.8 ps of setup at SS with 3.0 ps of hold to spare, and passes at FF;
  r6's multiplexer stage missed by 46.9 and 43.6 ps. What is left, and the next step that the
  figures point to, are in the plan.
- **Partition sign-off on r9**, every item but the long ones (DRC, LVS, gate-level runs, power,
  IR): 17 items pass, among them the register proof (rtl), equivalence, clocks, crossings,
  electrical (the test_mode slews are mended), routing (the M3 marker is gone) and the die-area
  goal; slack is open on the PHY window alone. Sources: bench 16 of 16, coverage and both mutant
  bars pass (28 of 30, 16 of 20).
- **Partition clk_core tree** of our own: its latest arrival is 263.9 ps at SS on r9 (427.1 ps
  on r6's tree stage), so that a faster top trunk can meet 600 ps across the die.
- The top's ECO rounds are in make's default chain, `make signoff` builds and signs off both levels
  in one build folder, the flat checks read the partition's own constraints, and CI runs in lanes.

## Targets and measured results

Runs are recorded in runs/runs.rst. r9 is the partition's RTL of 637de8c (placed with the flow
of 637de8c, from the tree stage on with that of c5c1b2c). r6 is the earlier partition (RTL of
507ed89, multiplexer output stage). t7b is the top at 12c0179 with the flow of 54ab8d3 on r6's
views; t7c and t7d are t7b after one and two rounds of the ECO stage (flow of f1134f5).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510.000 Mpx/s (12 bpp, full-range noise); the bench fails below 510 | t7b sign-off bench |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass; the runs take 36.5 s together on an idle machine (36.0 s at 7a7598f, before the stall run's bursts; 50.7 s before the cuts in run time) | sign-off bench, 395dcee |
| Gate-level bench, partition | every run, 4 starts, synthesized and final netlists | 24 of 24 pass | r6 sign-off |
| Gate-level bench, top | the same | 24 of 24 pass (0 of 24 on t6, before the partition's assertions waited for the core reset) | t7b, t7d sign-off |
| Coverage, lines / branches | 90% / 90% | 99.5% / 99.2% | t7b sign-off |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | CI draw on c478800 (26 of 30 on t7b, t7d) |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | f4b41a4; r9 sign-off sources |
| Partition cells (synthesis) | 84,000 at most (1.5 x 56,000), 28,000 planned | 73,276 with buffers and ties (74,973 routed) | r9 |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,186 (25,181 routed, 25,565 after the ECO rounds) | t7b, t7d |
| Partition outline at 54% | rectangle, 21,820 um2 at most | die 164.92 x 132.30 um (21,819 um2), core 162.76 x 130.14 | r9 sign-off goals |
| Top outline | L-shape | die 696.33 x 279.18 um, notch 465.05 x 102.06 um | t7b |
| Partition clk_core setup / hold, routed | 0 | +16.6 ps at SS / +4.4 ps at FF | r9 final reports |
| Partition setup and hold, sign-off | 0, both modes | every path but the PHY window | r9 sign-off (layout items) |
| Top setup and hold, sign-off | 0, both modes | clk_core +127.3 ps at SS; hold -7.8 ps at FF on 12 scan inputs; PHY pins through r6's views -12.9 / -14.0 ps at SS | t7b sign-off |
| Top setup and hold after the ECO rounds | 0, both modes | hold met at every corner in both modes (+3.6 ps at FF); clk_core +128.1 ps at SS; PHY pins through r6's views -12.9 / -14.0 ps at SS | t7d sign-off |
| Partition PHY window | ±22 ps (partition's share of ±25 ps) | setup -2.8 / hold +3.0 ps at SS, +3.0 / +8.8 ps at FF (r6: -46.9 / -43.6 ps at SS) | r9 sign-off, final reports |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | SS: 68 of 72 pins, phy<p>_data[13] misses setup by 0.3 to 0.4 ps, hold at least +4.0 ps; FF: all 4 ports pass (+4.7 / +10.7 ps); PHY setup / hold at the rising edge at least 638.3 / 684.7 ps (r6's stage: 0 pins, -45.2 / -42.2 ps) | t9 with r9, `check-flat` |
| clk_core skew / insertion | 100 / 600 ps | 118.1 / 631.8 ps across the top and all partitions (SS, flat, 53,943 flops); t7d with r6 139.0 / 885.6 ps | t9 with r9, `check-flat` |
| tx_clk skew / insertion | 80 / 350 ps | 36.8 / 195.3 ps (SS, flat, worst port) | t9 with r9, `check-flat` |
| Clock-pin slew at TT | 60 ps | passes at both levels (partition 50.3 ps) | r6, t7b sign-off |
| Data slew at SS | 320 ps | partition: passes (r9); top: 2 pins at 359.9 and 339.6 ps after the ECO rounds (t7d), mended on a trial copy by moving the rst_core_n pin | r9, t7d sign-off |
| Port buffers | every switching port | pass at both levels | r6, t7b sign-off |
| Flat timing across both levels | 0 | clk_core +18.2 ps setup and +21.7 ps hold at SS; PHY window -0.4 ps setup, +4.0 ps hold at SS, +4.7 / +10.7 ps at FF; hold at FF -5.6 ps on 4 clk_core scan inputs and -0.5 ps on one clk_pix input, before any ECO round | t9 with r9, `check-flat` |
| Static IR drop | 1.0% partition, 2.0% top | 0.64% partition, 1.03% top (VDD) | r6, t7b sign-off (t7d 0.91%, with the partitions by their views only) |
| Power, workload run | (none) | 32.7 mW a partition, 201.7 mW the top (TT) | r6, t7b sign-off (t7d's 71.0 mW leaves the partitions' own runs out) |
| DRC / LVS | clean | pass at both levels (markers in rules that stock blocks break too are not judged) | r6, t7b, t7d sign-off |
| SLVT share | 32% at most | 17.9% partition, 15.0% top; flops RVT except the PHY pin flops, tree buffers LVT | r9, t7d |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 562 flops a chain | t7b with r6, `check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | t7b with r6, `check-reset-x` |
| Utilization, channels | 54% start, 12 um | partition 53.6% at the start, 55.8% routed (cells); top channels 10.90 / 10.90 / 10.47 um | r6; t7d, `check-area` |
| Hold cuts inside one clock | proof, assertion or timed | every cut judged and timed; the partition's descriptors carry no cut inside one clock any more | t7d with r6, `check-exceptions` |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes, a release note
  draft, the design review tables (the architecture, and the output stage's redesign), and the
  frozen outlines with every later RTL change and its reason.
- Python reference model with an independent decoder; testbench vectors generated from it.
- Full RTL of both levels behind wrappers for SRAMs, clock gates and synchronizers, with scan ports
  for 23 chains a partition and 104 at the top.
- Self-checking top-level testbench: twelve runs covering every serious review finding; both
  mutant draws meet their bars, and every survivor is killed by a test, proved equivalent by
  `make proofs`, or argued in doc/design_review.rst (*Surviving mutants*).
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees (the partition's clk_core tree and the top's trunk of our own),
  routing, route repair, fill, GDS and views, and the top's ECO rounds in the default chain.
- The partition's register proof, equivalence, electrical, routing, clocks and die-area goal pass
  in sign-off on r9.
- Whole sign-off runs of both levels in both modes, recorded for r6 (partition) and t7b and t7d
  (top); at the top DRC, LVS, IR drop, power, clocks, crossings, structure, the RTL and netlist
  proofs, the gate-level runs and both mutant bars pass.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`).

## Open

Each open item stands in signoff/pending with its figure.

- **PHY window.** Flat at SS one pin a port misses by 0.4 ps (t9). The partition's own check
  misses by 2.8 ps of setup at SS on r9 (hold +3.0 ps), and setup and hold together leave 0.1 ps
  there. The flop's slower rising output and the derates on two port buffers in series (the
  partition's and the top's band buffer) take what is left. A slightly longer chain would centre
  the flat window (about 2 ps each side at SS); the plan's next step moves the pin flops and the
  chain into the top's band, which removes one buffer and lets the top time the window on its own
  cells. At the top, sign-off reads the partition through its Liberty view,
  whose arcs carry the whole transmit tree without common-path credit, so the top's own slack item
  is expected to miss there until the stage moves into the top.
- **Top on r9.** t9 is routed on r9 but had no ECO round and no sign-off run; its own reports
  show hold misses on scan inputs (up to 8.7 ps at SS through the views) that the ECO rounds
  repair (flat at FF: -5.6 ps on 4 clk_core scan inputs, -0.5 ps on one clk_pix input). The
  levels check needs a PASS of the partition on the same GDS.
- **clk_core across the die.** 631.8 ps insertion and 118.1 ps skew flat on t9 with r9 (600 /
  100). From the west pin the trunk alone takes about 320 ps; a clk_core pin on the south edge
  between ports 1 and 2 would shorten it by about 70 ps (doc/plan.rst, *Clocking*).
- **Clock gate flavour.** r9's clock-gate copies are LVT and SLVT, where the cell-mix check
  holds them to RVT; the tree now in the flow makes them RVT (the next partition run).
- **Partition sign-off items not run on r9**: DRC, LVS, gate-level runs, power and IR drop.
- **Top slews.** t7d keeps 2 pins over 320 ps on the rst_core_n net; the pin is now placed
  between the partitions and the clock trunk, which mended them on a trial copy but not yet in a
  build.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  CI runs its steps in five lanes; from a clean clone held to 4 cores it took 1831 s (c478800),
  and its time on the whole machine, against the 20-minute aim, is not measured. The bench's
  twelve runs take 36.8 s on a loaded machine, close to the 40 s limit.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources, bench, coverage and mutants at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place`, `make route`, `make final` | the flow of both levels under build/flow/$(RUN) up to that stage; the top's final stage follows up to three ECO rounds (`ECO=N` sets the bound, `ECO=0` leaves them out) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes |
| `make -j2 signoff` | the flow to GDS and the sign-off command on both levels in one build folder, then the project's checks; the partition's sign-off runs while the top is built |
| `make proofs` | miter proofs of the mutants argued equivalent, each beside a mutant it must refute |
| `make checks`, `make check-cases` | the project's own checks on a run (`RUN=...`), among them flat timing, the per-port PHY table, the clock trees and the hold cuts inside one clock, and each check on its failing case |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
