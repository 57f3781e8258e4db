# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![the top with its four partitions after routing, run t10](runs/t10_hasel_dsc_route.png)

The partition `port_engine` is **signed off**: the whole sign-off run of r10 (RTL of 478a6a7)
ended SIGNOFF PASS. The top `hasel_dsc` is **not signed off**. Its build t10 (6a25202), on r10
in the same folder with the ECO rounds of make's default chain, meets the per-port PHY table,
the clk_core tree (513.1 ps insertion, 85.7 ps skew against 600 / 100) and flat timing across
both levels at SS and FF. Its whole sign-off run passed 27 checks, among them DRC, LVS, IR drop,
electrical and the gate-level runs; it failed levels, because the top's build streamed the
partition's GDS again after the partition's run had judged it, and slack is open on the PHY pins
through the partition's Liberty view. Every figure names its run; this README describes the state
at the commit that adds it.

- **PHY window.** Each PHY pin comes from an SLVT flop on the forwarded clock's own leaf, and the
  forwarded clock from an INVx1 and a delay cell on the same leaf (doc/plan.rst, *Output stage and
  forwarded clock*). r10 meets its 23 ps share at SS (+0.9 / +1.0 ps) and FF (+5.6 / +8.1 ps);
  flat on t10 all 72 pins of the four ports hold the 25 ps window at SS (+2.1 / +1.1 ps) and at
  FF, with at least 642.4 / 682.5 ps of the PHY's own setup and hold.
- **clk_core across the die.** The clock pin is on the south edge between partitions 1 and 2,
  and the top's registers have a tree of their own built like the partition's (doc/plan.rst,
  *Clocking*): flat at SS, 513.1 ps insertion and 85.7 ps skew over 53,943 flops (t9: 631.8 /
  118.1 ps).
- **Partition sign-off** on r10: all 28 checks pass, among them the gate-level runs, DRC, LVS,
  IR drop (0.61% / 0.67%), power (35.1 mW) and both mutant bars.
- `make -j2 signoff` builds and signs off both levels in one folder, the partition's run beside
  the top's build.

## Targets and measured results

Runs are recorded in runs/runs.rst. r10 is the partition's RTL of 478a6a7 built whole with the
flow of the same commit; t10 is the top at 6a25202 on r10's views in the same folder, with make's
default ECO rounds (two repaired, the third found nothing). Flat figures are the project's checks
on t10 with r10 (`make checks RUN=r10`). t7b and t7d are the earlier top on the partition r6.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510 Mpx/s (12 bpp, full-range noise); the bench fails below 510 | r10 sign-off bench |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass; the runs take 36.5 s together on an idle machine (36.0 s at 7a7598f, before the stall run's bursts; 50.7 s before the cuts in run time) | sign-off bench, 395dcee |
| Gate-level bench, partition | every run, 4 starts, synthesized and final netlists | 24 of 24 pass | r10 sign-off |
| Gate-level bench, top | the same | 24 of 24 pass | t10 sign-off |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 99.1% | r10 sign-off |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | sign-off sources at 6a25202 |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | r10 sign-off |
| Partition cells (synthesis) | 84,000 at most (1.5 x 56,000), 28,000 planned | 73,276 with buffers and ties (68,491 without; 74,929 routed) | r10 sign-off |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,186 (24,387 routed with the ECO rounds) | t7b; t10 |
| Partition outline at 54% | rectangle, 21,820 um2 at most | die 164.92 x 132.30 um (21,819 um2), core 162.76 x 130.14 | r10 sign-off goals |
| Top outline | L-shape | die 696.33 x 279.18 um, notch 465.05 x 102.06 um | t10 |
| Partition setup and hold, sign-off | 0, both modes | every check passes; clk_core +13.4 ps setup at SS, hold at least +28.7 ps at SS | r10 sign-off |
| Partition PHY window | ±23 ps (partition's share of ±25 ps) | setup +0.9 / hold +1.0 ps at SS, +5.6 / +8.1 ps at FF (r9 with INVx2: -2.8 / +3.0 ps against 22 ps) | r10 sign-off, final reports |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | all 4 ports, 72 of 72 pins: window slack at least +2.1 / +1.1 ps at SS and +6.4 / +9.0 ps at FF; offsets -38.2 to +37.2 ps at SS; PHY setup / hold at the rising edge at least 642.4 / 682.5 ps | t10 with r10, `check-flat` |
| Flat timing across both levels | 0 | every group passes at SS and FF; clk_core +13.4 ps setup at SS, +2.3 ps hold at FF | t10 with r10, `check-flat` |
| clk_core skew / insertion | 100 / 600 ps | 85.7 / 513.1 ps across the top and all partitions (SS, flat, 53,943 flops); t9 118.1 / 631.8 ps | t10 with r10, `check-flat` |
| tx_clk skew / insertion | 80 / 350 ps | 51.1 / 205.0 ps (SS, flat, worst port) | t10 with r10, `check-flat` |
| Top setup and hold, sign-off | 0, both modes | every check passes but the 72 PHY pins through the partition's Liberty view: -9.8 / -11.1 ps at SS, -4.8 / -2.9 ps at TT, -1.2 ps setup at FF (flat, every pin passes); t7d -12.9 / -14.0 ps at SS | t10 sign-off |
| Clock-pin slew at TT | 60 ps | partition 56.6 ps, top 58.2 ps | r10, t10 sign-off |
| Data slew at SS | 320 ps | partition 309.3 ps, top 282.6 ps (t7d: 2 pins at 359.9 and 339.6 ps) | r10, t10 sign-off |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.61% VDD / 0.67% VSS; top 0.89% / 0.91% | r10, t10 sign-off |
| Power, workload run | (none) | 35.1 mW a partition; top 72.3 mW with the partitions by their views only, since the levels check found no run for their GDS | r10, t10 sign-off |
| DRC / LVS | clean | pass at both levels (markers in rules that stock blocks break too are not judged; the deck ran on a fifth of each die's windows) | r10, t10 sign-off |
| SLVT share | 32% at most | 17.5% partition, 16.3% top; flops RVT except the PHY pin flops | t10 with r10, `check-cell-mix` |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 568 flops a chain | t10 with r10, `check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | t10 with r10, `check-reset-x` |
| Utilization, channels | 54% start, 12 um | partition 55.8% routed (cells); top channels 10.90 / 10.90 / 10.47 um | t10 with r10, `check-area` |
| Hold cuts inside one clock | proof, assertion or timed | every cut judged and timed at SS and FF; the partition's descriptors carry no cut inside one clock | t10 with r10, `check-exceptions` |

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
  grid, placement, scan, clock trees (the partition's clk_core tree, the top's trunk and the top's
  register tree of our own), routing, route repair, fill, GDS and views, and the top's ECO rounds
  in the default chain.
- **port_engine is signed off**: the whole sign-off run of r10 ended SIGNOFF PASS
  (runs/r10_port_engine_signoff.rst).
- The PHY window: flat on t10 with r10 every pin of the four ports holds ±25 ps at SS and FF.
- The clk_core tree: 513.1 ps insertion and 85.7 ps skew flat at SS over every flop of both
  levels, with the clock pin on the south edge (doc/integration.rst gives the pin).
- Flat timing across both levels passes at SS and FF after the ECO rounds of make's default
  chain; the top's slews (the rst_core_n net) pass in sign-off.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`); on t10 with r10 every one passes: flat timing, the per-port PHY table and the clock trees at SS and FF,
  utilization and channels, the SLVT share, the four-state reset simulation, the scan flush of
  23 partition and 104 top chains, and the hold cuts inside one clock.

## Open

Each open item stands in signoff/pending with its figure.

- **The top's levels check.** t10's sign-off found no run of the partition on the GDS it read:
  the top's build ran from a second checkout whose newer `flow/gds.py` made make stream the
  partition's GDS again (13:28) after the partition's run had judged it (12:12), and the stream
  carries its time, so the digests differ (07bfa32b... judged, bc38bdfa... read). A build from one
  checkout, as `make -j2 signoff` runs, streams it once; a stream without time stamps, or a
  content stamp on the GDS rule, would make the check independent of file dates. The top's power
  figure counts the partitions by their views only until then.
- **PHY window at the top through the partition's view.** Sign-off times the top through the
  partition's Liberty view, whose data and forwarded-clock arcs each start at the `tx_clk` pin,
  so the 23.4 ps of common tree that the partition's own check credits is lost: the 72 PHY pins
  miss by 9.8 ps of setup and 11.1 ps of hold at SS there, while flat timing across both levels
  passes every pin. The plan's next step (the pin flops and the chain in the top's band) would
  let the top time the window on its own cells; it changes the partition's ports and needs a
  review.
- **Release 1.0.** No release run from a clean clone has been made. On this machine r10's build
  took 1 h 29 min, t10's 2 h 0 min with the ECO rounds, the partition's sign-off 65 min (beside
  the top's build under `make -j2 signoff`), the top's 89 min and the checks about 45 min, so a
  release run takes close to six hours.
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
