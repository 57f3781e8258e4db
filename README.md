# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

<img src="runs/rel1_hasel_dsc_route.png" width="640" alt="the top with its four partitions after routing, release run rel1">

**Release 1.0** (the release note in doc/, *Release 1.0*) comes from the release run rel1:
`make -j2 signoff` from a clean clone of fb54e33 with an empty build folder. Every figure below
names its run; the table's come from rel1. The release commit is tagged `v1.0`.

**After the release** the top gains a second PHY output stage in the band under each partition
(the specification, *Output stage and forwarded clock*, *The stage in the top's band*), so that
sign-off times the window on the top's own cells. From 3165926 the repository's top carries it.
Run b4 (the flow of 555b581, the partition of rel1) routed it and ran the top's whole sign-off:
the PHY window now passes there through the partitions' views, +0.9 / +5.9 ps at SS, and flat
across both levels. b4 is not signed off: data slew fails on 19 pins, and its levels item
waits for the partition's own run on the band's tree (below). The table's figures
are rel1's; b4's stand in its run record (*b4: the top with the band's output stages, routed, and
its sign-off*) and in the lists below. The partition is unchanged.

**The design is not signed off.** The partition `port_engine` is signed off: its whole sign-off
run in rel1 ended SIGNOFF PASS. The top `hasel_dsc` of release 1.0 ended SIGNOFF OPEN in rel1,
slack open on the 72 PHY pins through the partition's Liberty view. The top with the band's
stage (b4) ended SIGNOFF FAIL, 26 checks passed, DRC and LVS among them. Three items failed:
`electrical`, on the slew of 19 pins, which now stands on the project's pending list; `slack`
only on that list's row for it, under which nothing failed any more (every setup, hold and
window item passes; the row is removed); and `levels`, since the partition's sign-off that b4
used is rel1's, whose inputs include the top's RTL file that the band stage changed. The
partition's own run has to be repeated on the band's tree before the top's levels item can pass.
runs/signoff.csv holds b4's top figures and rel1's partition figures.

- **PHY window (release 1.0).** Each PHY pin comes from an SLVT flop on the forwarded clock's own leaf, and the
  forwarded clock from an INVx1 and a delay cell on the same leaf (the specification,
  *Output stage and forwarded clock*). The partition meets its 23 ps share at SS (+0.9 / +1.0 ps);
  flat on rel1 all 72 pins of the four ports hold the 25 ps window at SS (+2.1 / +1.1 ps) and at
  FF, with at least 642.4 / 682.5 ps of the PHY's own setup and hold.
- **clk_core across the die.** The clock pin is on the south edge between partitions 1 and 2,
  and the top's registers have a tree of their own built like the partition's (the
  specification, *Clocking*): flat at SS, 513.1 ps insertion and 85.7 ps skew over 53,943 flops.
- **One build, both levels.** `make -j2 signoff` builds both levels in one folder, signs off the
  partition beside the top's build, then the top, the project's checks and the hand-off views.
  The GDS carries one fixed date, so the top's levels check finds the partition's run by digest.

## Targets and measured results

Runs are recorded under runs/ (*Runs*). rel1 is the release run from fb54e33: the partition built
from the RTL and flow of 478a6a7 (as r10), the top from the flow of 6a25202 (as t10), with make's
default ECO rounds (two repaired, the third found nothing); with the thread count pinned it
repeated r10 and t10 to the same netlists. The top's sign-off, stopped in its DRC item when
every job on the machine was stopped, was run again alone on the same build and commit. Flat
figures are the project's checks on rel1 (`make checks`, part of `make signoff`).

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
| PHY window, per-port table (flat) | ±25 ps at SS and FF | all 4 ports, 72 of 72 pins: window slack at least +2.1 / +1.1 ps at SS and +6.4 / +9.0 ps at FF; offsets -38.2 to +37.2 ps at SS; PHY setup / hold at the rising edge at least 642.4 / 682.5 ps | rel1, `check-flat` |
| Flat timing across both levels | 0 | every group passes at SS and FF; clk_core +13.4 ps setup at SS, +2.3 ps hold at FF | rel1, `check-flat` |
| clk_core skew / insertion | 100 / 600 ps | 85.7 / 513.1 ps across the top and all partitions (SS, flat, 53,943 flops) | rel1, `check-flat` |
| tx_clk skew / insertion | 80 / 350 ps | 51.1 / 205.0 ps (SS, flat, worst port) | rel1, `check-flat` |
| Top setup and hold, sign-off | 0, both modes | **open**: every check passes but the 72 PHY pins through the partition's Liberty view, -9.8 / -11.1 ps at SS, -4.8 / -2.9 ps at TT, -1.2 ps setup at FF (flat, every pin passes) | rel1 sign-off |
| Clock-pin slew at TT | 60 ps | partition 56.6 ps, top 58.2 ps | rel1 sign-off |
| Data slew at SS | 320 ps | passes at both levels (electrical) | rel1 sign-off |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.67% (worst rail); top 1.11% VDD / 1.06% VSS with the partitions' own runs (block 1.72% / 1.73% of 3%) | rel1 sign-off |
| Power, workload run at TT | (none) | block 212.8 mW: 35.13 mW a partition, 63.6 mW in the top's 12 memories (typical views, an estimate), 8.7 mW in the top's own cells | rel1 sign-off |
| DRC / LVS | clean | DRC and LVS pass at both levels (the deck on a fifth of each die's windows) | rel1 sign-off |
| SLVT share | 32% at most | 17.5% partition, 16.3% top | rel1, `check-cell-mix` |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 568 flops a chain | rel1, `check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | rel1, `check-reset-x` |
| Utilization, channels | 54% start, 12 um | partition 55.8% routed (cells); top channels 10.90 / 10.90 / 10.47 um | rel1, `check-area` |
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
- **port_engine is signed off**: its whole sign-off run in the release run rel1 ended SIGNOFF
  PASS (its run record, *rel1 sign-off: port_engine signed off in the release run*), as r10's had.
- The top's levels check: the GDS carries one fixed date, so a stream made again keeps its
  digest, and one `make signoff` builds and judges both levels in one folder; in rel1 the top's
  levels item passed on the partition's run.
- The PHY window: flat on rel1 every pin of the four ports holds ±25 ps at SS and FF. With the
  band's output stage (b4) the top's sign-off passes it too, through the partitions' views:
  +0.9 / +5.9 ps at SS, +3.4 / +10.1 ps at TT, +5.8 / +11.9 ps at FF; flat on b4, 72 of 72 pins
  with +0.9 / +5.9 ps at SS and +5.8 / +11.9 ps at FF, offsets -30.6 to +35.6 ps at SS.
- The top's floorplan check (`make check-floorplan-top`, on the tree stage) holds the plan: on
  b4, 39 of 39 items pass.
- The clk_core tree: 513.1 ps insertion and 85.7 ps skew flat at SS over every flop of both
  levels, with the clock pin on the south edge (the integration notes give the pin).
- Flat timing across both levels passes at SS and FF after the ECO rounds of make's default
  chain; the top's slews (the rst_core_n net) pass in sign-off.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`); on rel1 every one passes: flat timing, the per-port PHY table and the
  clock trees at SS and FF, utilization and channels, the SLVT share, the four-state reset
  simulation, the scan flush of 23 partition and 104 top chains, and the hold cuts inside one
  clock.

## Open

Each open item that the sign-off command judges stands in signoff/pending with its figure.

- **Slew at the top (b4).** Sign-off's `electrical` fails on 19 pins at SS (18 at FF), in both
  modes: `scan_out[68]` and `scan_out[91]` at 1.37 and 1.33 ns, the ends of the transmit scan
  chains of ports 2 and 3, which now leave the band under their partitions for the west edge;
  15 repair buffers on scan inputs at 330 to 754 ps, whose pins 555b581 moved beside partition 0;
  and one link of the synchronizers' test-mode chain at 328.7 ps. The ECO rounds did not mend
  them, since repair's buffers on these nets were legalized up to 52 um off their places over the
  partitions. The repository's flow since 851d151 puts every west pin beside the spine and the west leg and
  takes each chain's end to its pin through planned repeaters (band, channel, spine every
  100 um). Its run b5 was judged at global route only: six slew misses of 345 to 404 ps, against
  b4's six up to 2.2 ns at the same stage, the test-mode chain's 196 um link (399 ps) among them.
  Since 174d052 the tree stage repeats such a link; on b5's placement (run b6) global route then
  leaves three misses, 345 to 404 ps, for the ECO rounds. Neither run was routed.
- **Levels on the band's tree.** The partition's design is unchanged since rel1, but its
  sign-off run lists the top's RTL file among its inputs, which the band stage changed, so the
  top's `levels` item fails until `make signoff` runs the partition's sign-off again on this
  tree (about an hour; not run in this session).
- **PHY window, the design review's rows still open.** The window passes at sign-off and flat
  on b4, and the review's rows B2, B4, B5, B6 and B8 are covered there. Still open for the band
  stage (the design review, *Review of the band stage*): the 2 ps margin a side that B7 asks
  for, where b4 gives +0.9 ps of setup at SS; the leaf's span checked on the routed top (B3);
  and B1's bound pin checks, which run beside the sign-off bench (`make check-window`, 1094 s
  on 3 jobs at 555b581: the design passes 12 of 12 runs, each delayed case fails 12 of 12) and
  not in CI.
- **Checks on their cases.** `make check-cases` stops at its good stand-in: the small flat design
  models the r6 multiplexer stage, which the partition's present constraints time a cycle early
  (-1392.9 ps at SS); the cases after it did not run in this session. The flat check's exception
  change of 861d4da has no failing case of its own yet.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  CI runs its steps in five lanes; on the whole machine it passed in 916 s at the landing of
  2b394a2 (from a clean clone held to 4 cores: 1831 s, c478800; held to 6 cores beside a build:
  1720 s, 10 of 10 steps, ac3d73d). The bench's twelve runs take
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
