# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

<img src="runs/d1_hasel_dsc_route.png" width="640" alt="the top with its four partitions after routing, run d1">

**Release 1.0** (the release note in doc/, *Release 1.0*) comes from the release run rel1:
`make -j2 signoff` from a clean clone of fb54e33 with an empty build folder. Every figure below
names its run; the table's come from rel1 and d1. The release commit is tagged `v1.0`.

**After the release** the top gains a second PHY output stage in the band under each partition
(the specification, *Output stage and forwarded clock*, *The stage in the top's band*), so that
sign-off times the window on the top's own cells. From 3165926 the repository's top carries it.

**Both levels are signed off (run d1).** `make -j2 signoff RUN=d1 THREADS=8` from a clean clone
with an empty build folder, on the files of 60e96c9, built both levels, ran both sign-offs in one
folder and the project's checks: **SIGNOFF PASS at `port_engine` (28 passed) and at `hasel_dsc`
(29 passed)**, and every project check passes, among them the flat `clk_core` tree at 63.2 ps of
skew and 515.2 ps of insertion (limits 100 and 600). Its run record, *d1: both levels from a
clean clone, signed off*, says how four commits were pulled into the clone before the stages
they change. The table's figures are rel1's where the row names rel1, d1's where it names d1;
the figures of this README come from d1 at 60e96c9 unless a row says otherwise. One remark of the
design review stays open (B7: 2 ps a side of the window, d1 gives +1.5 ps of setup at SS).

- **PHY window (release 1.0).** Each PHY pin comes from an SLVT flop on the forwarded clock's own leaf, and the
  forwarded clock from an INVx1 and a delay cell on the same leaf (the specification,
  *Output stage and forwarded clock*). The partition meets its 23 ps share at SS (+0.9 / +1.0 ps);
  flat on rel1 all 72 pins of the four ports hold the 25 ps window at SS (+2.1 / +1.1 ps) and at
  FF, with at least 642.4 / 682.5 ps of the PHY's own setup and hold.
- **clk_core across the die.** The clock pin is on the south edge between partitions 1 and 2,
  and the top's registers have a tree of their own built like the partition's (the
  specification, *Clocking*), balanced again on the routed layout by the first ECO round: flat
  at SS, 515.2 ps insertion and 63.2 ps skew over 53,943 flops (d1).
- **One build, both levels.** `make -j2 signoff` builds both levels in one folder, signs off the
  partition beside the top's build, then the top, the project's checks and the hand-off views.
  The GDS carries one fixed date, so the top's levels check finds the partition's run by digest.

## Targets and measured results

Runs are recorded under runs/ (*Runs*). rel1 is the release run from fb54e33: the partition built
from the RTL and flow of 478a6a7 (as r10), the top from the flow of 6a25202 (as t10), with make's
default ECO rounds (two repaired, the third found nothing); with the thread count pinned it
repeated r10 and t10 to the same netlists. The top's sign-off, stopped in its DRC item when
every job on the machine was stopped, was run again alone on the same build and commit. Flat
figures are the project's checks (`make checks`, part of `make signoff`). c1 is the top with the
band's output stages, built with the flow of eeb8824 on rel1's partition, and both levels' sign-off
on that tree (*c1: the top's slews closed, both levels through sign-off*). d1 is both levels from a
clean clone with the flow of 60e96c9 (*d1: both levels from a clean clone, signed off*); its
partition repeated rel1's to the same netlists, and its top repeats c1's but for the ECO rounds'
clock balance. Rows that name d1 come from it; the partition's figures are the same in rel1, c1
and d1.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510 Mpx/s (12 bpp, full-range noise); the bench fails below 510 | rel1 sign-off, both levels |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass, in 33.4 s in the partition's run and 24.2 s in the top's | rel1 sign-off |
| Gate-level bench | every run, 4 starts, synthesized and final netlists | partition 24 of 24, top 24 of 24 | rel1 sign-off |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 99.1%, top 99.5% / 99.2% | rel1 sign-off |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 27 of 30 (90.0%), 20 of 20 | rel1 sign-off |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 28 of 30, 16 of 20 | rel1 sign-off |
| Partition cells (synthesis) | 84,000 at most (1.5 x 56,000), 28,000 planned | 73,276 with buffers and ties (68,491 without; 74,929 routed) | rel1 sign-off |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,186 (24,387 routed with the ECO rounds); the same synthesized netlist as t10 | rel1 sign-off |
| Partition outline at 54% | rectangle, 21,820 um2 at most | die 164.92 x 132.30 um (21,819 um2), core 162.76 x 130.14 | rel1 sign-off goals |
| Top outline | L-shape, 194,402 um2 at most (bounding box) | die 696.33 x 279.18 um, notch 465.05 x 102.06 um | rel1 sign-off goals |
| Partition setup and hold, sign-off | 0, both modes | every check passes; worst +0.9 ps setup and +1.0 ps hold at SS (the PHY window), +4.6 ps hold at FF | rel1 sign-off |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | all 4 ports, 72 of 72 pins: offsets -30.9 to +35.0 ps at SS, -14.8 to +20.4 ps at FF; PHY setup / hold at the rising edge at least 654.9 / 679.0 ps | d1, `check-flat` |
| Flat timing across both levels | 0 | every group passes at SS and FF: worst +1.5 / +5.6 ps at SS, +6.1 / +4.6 ps at FF | d1, `check-flat` |
| clk_core skew / insertion | 100 / 600 ps | 63.2 / 515.2 ps across the top and all partitions (SS, flat, 53,943 flops); c1 100.5 / 515.2 ps, rel1 85.7 / 513.1 ps | d1, `check-flat` |
| tx_clk skew / insertion | 80 / 350 ps | 53.9 / 206.8 ps (SS, flat, worst port, the band's flops included) | d1, `check-flat` |
| Top setup and hold, sign-off | 0, both modes | every check passes; the PHY window through the partitions' views +1.5 / +5.6 ps at SS, +3.8 / +9.8 ps at TT, +6.1 / +11.7 ps at FF; elsewhere at least +13.4 ps of hold at SS and +5.5 ps at FF | d1 sign-off |
| Clock-pin slew at TT | 60 ps | partition 56.6 ps, top 58.2 ps | rel1 sign-off |
| Data slew at SS | 320 ps | passes at both levels (electrical) | d1 sign-off |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.67% (worst rail); top 1.11% VDD / 1.06% VSS with the partitions' own runs (block 1.72% / 1.73% of 3%) | rel1 sign-off |
| Power, workload run at TT | (none) | block 212.95 mW with the partitions' own runs (35.13 mW a partition); rel1 212.8 mW: 63.6 mW in the top's 12 memories (typical views, an estimate), 8.7 mW in the top's own cells | d1 sign-off, rel1 |
| DRC / LVS | clean | DRC and LVS pass at both levels (the deck on a fifth of each die's windows) | d1 sign-off |
| SLVT share | 32% at most | 17.5% partition, 16.5% top | d1, `check-cell-mix` |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 568 flops a chain | rel1, `check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | d1, `check-reset-x` |
| Utilization, channels | 54% start, 12 um | partition 55.8% routed (cells); top channels 10.90 / 10.90 / 10.47 um | d1, `check-area` |
| Hold cuts inside one clock | proof, assertion or timed | every cut judged and timed at SS and FF; the partition's descriptors carry no cut inside one clock | rel1, `check-exceptions` |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes, the release
  note, the design review tables (the architecture, and the output stage's redesign), and the
  frozen outlines with every later RTL change and its reason.
- Python reference model with an independent decoder; testbench vectors generated from it.
- Full RTL of both levels behind wrappers for SRAMs, clock gates and synchronizers, with scan ports
  for 23 chains a partition and 104 at the top.
- Self-checking top-level testbench: twelve runs covering every serious review finding; both
  mutant draws meet their bars, and every survivor is killed by a test, proved equivalent by
  `make proofs`, or argued in the design review (*Surviving mutants*).
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees (the partition's clk_core tree, the top's trunk and the top's
  register tree of our own), routing, route repair, fill, GDS and views, and the top's ECO rounds
  in the default chain.
- **Both levels pass sign-off from a clean clone (d1).** One `make -j2 signoff` from an empty
  build folder: `port_engine`'s whole sign-off run (28 checks, as in rel1, r10 and c1) and
  `hasel_dsc`'s (29 checks, DRC and LVS among them) end SIGNOFF PASS; the top's levels item
  passes on the partition's d1 run, and its electrical item on every pin.
- The top's levels check: the GDS carries one fixed date, so a stream made again keeps its
  digest, and one `make signoff` builds and judges both levels in one folder.
- The PHY window: with the band's output stage the top's sign-off passes it through the
  partitions' views, +1.5 / +5.6 ps at SS, +3.8 / +9.8 ps at TT, +6.1 / +11.7 ps at FF (c1 and
  d1); flat on d1, 72 of 72 pins, offsets -30.9 to +35.0 ps at SS and -14.8 to +20.4 ps at FF.
- The top's floorplan check (`make check-floorplan-top`, on the tree stage) holds the plan,
  each band's leaf span among its items: on c1, 43 of 43 items pass.
- Flat timing across both levels passes at SS and FF after the ECO rounds of make's default
  chain (d1: +1.5 / +5.6 ps at SS, +6.1 / +4.6 ps at FF).
- The `clk_core` tree across both levels: the first ECO round balances the top's register
  groups again on the routed parasitics (b83d27c), which took the flat skew at SS from 100.5 ps
  (c1) to 63.2 ps (c2 and d1), insertion 515.2 ps.
- Held cells get their supplies where they are made: the tree stage joins its test-mode link
  repeater's (8887998); d1's ECO rounds found no held cell to join. A build with `ECO=0` was
  not run.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`, which runs every case again since the flat stand-in models the band's
  stage; one case holds a slow path from a partition's PHY pin into its band flop; on d1 the
  good stand-in passes and all 12 cases fail as they should). On d1 all pass: flat timing and
  the per-port PHY table at SS and FF, the `clk_core` and `tx_clk` trees, utilization and
  channels, the SLVT share, the four-state reset simulation, the scan flush of 23 partition
  and 104 top chains, and the hold cuts inside one clock.

## Open

signoff/pending is empty: every item that the sign-off command judges passes in d1.

- **B7's margin.** The design review asks 2 ps a side of the window; c1 and d1 give +1.5 ps of
  setup at SS (+5.6 ps of hold; +6.1 / +11.7 ps at FF). A session trial with INVx1 as each
  forwarded-clock inverter moved the edge by 0.4 ps (port 3: +1.86 ps at SS, run record c2); it
  was not applied. B1's bound pin checks run beside the sign-off
  bench (`make check-window`, 1094 s on 3 jobs at 555b581: the design passes 12 of 12 runs, each
  delayed case fails 12 of 12) and not in CI.
- **Not run on d1.** `make check-floorplan-top` (43 of 43 on c1's tree stage, whose figures d1's
  tree stage repeats) and `make check-window`.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  CI runs its steps in five lanes; on the whole machine it passed in 916 s at the landing of
  2b394a2, from a clean clone of eeb8824 held to 4 cores beside a sign-off run in 1769 s,
  10 of 10 steps, and at the landing of 392a3e4 in 1142 s; it was not run locally on this
  commit. The bench's twelve runs take
  33.4 to 36.8 s, close to the 40 s limit on a loaded machine. The DRC deck runs on a fifth of
  each die's windows, and markers in the rules that stock blocks break too (14 at the partition,
  18 at the top) are not judged.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources, bench, coverage and mutants at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place`, `make route`, `make final` | the flow of both levels under build/flow/$(RUN) up to that stage; the top's final stage follows up to three ECO rounds (`ECO=N` sets the bound, `ECO=0` leaves them out) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes |
| `make -j2 signoff` | the flow to GDS and the sign-off command on both levels in one build folder, the partition's run beside the top's build; then the top's run, the project's checks and the hand-off views (`SIGNOFF_JOBS` sets the sign-off command's cores, 6 by default) |
| `make proofs` | miter proofs of the mutants argued equivalent, each beside a mutant it must refute |
| `make checks`, `make check-cases` | the project's own checks on a run (`RUN=...`), among them flat timing, the per-port PHY table, the clock trees and the hold cuts inside one clock, and each check on its failing case |
| `make check-window` | the bench with the PHY pin checks bound to every partition, and its two delayed-pin cases, each of which must fail every run |
| `make band-timing` | the band stages' window, leaf and scan chains on the tree stage of a run (`RUN=...`), at SS and FF |
| `make trial-band` | the what-if of the output stage in the top's band on a routed top (`RUN=...`), at SS and FF |
| `make check-insertion` | the clock insertion delays that the block presents at SS, TT and FF, for the integration notes |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
