# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

<img src="runs/h1_hasel_dsc_route.png" width="640" alt="the top with its four partitions after routing, run h1">

**Both levels are signed off (run h1).** One `make -j2 signoff` of commit 1c32364, from a clean
clone and an empty build folder, gave SIGNOFF PASS at `port_engine` (28 passed) and at
`hasel_dsc` (29 passed), and the project's checks that it runs passed (run record *h1*). The
commits after 1c32364 change only documents and run records, which no stage reads. The figures
below are h1's. The RTL carries the mends of seven faults found at the block's pins after
release 1.1, three of them hangs, each with a bench test that fails before its mend (the design
review, *Faults found at the pins after release 1.1*, rows F1 to F7), and the specification says
what the mended design does. Release 1.1 (tag `v1.1`, run rel2) is the previous signed-off
layout, of the RTL before the mends; release 1.0 (tag `v1.0`, run rel1) the one before the
band's output stage.

- **PHY output stage in the top's band.** Each port's 18 pins come from SLVT scan flops in the
  band under its partition, on a leaf of the top's own `tx_clk<p>` tree, and `fwd_clk<p>` from
  an inverter and a delay cell on the same leaf (the specification, *Output stage and forwarded
  clock*, *The stage in the top's band*). Sign-off passes the ±25 ps window through the
  partitions' views at SS, TT and FF. The pins follow the partition's pins one `tx_clk` cycle
  later, and the partition's PHY pins are ordinary `tx_clk` outputs.
- **clk_core across the die.** The clock pin is on the south edge between partitions 1 and 2,
  and the top's registers have a tree of their own built like the partition's (the
  specification, *Clocking*), balanced again on the routed layout by the first ECO round: flat
  at SS, 505.2 ps insertion and 70.0 ps skew over 54,055 flops.
- **Hold on the routed layouts.** The partition gets one hold ECO round on its extracted routed
  layout, and the top's ECO rounds read their constraints on the routed parasitics, as sign-off
  does.

## Targets and measured results

Runs are recorded under runs/ (*Runs*). Flat figures are the project's checks (`make checks`),
which h1's `make -j2 signoff` ran on its own build.

| Target | Specification | Measured (h1) |
|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510 Mpx/s (12 bpp, full-range noise); the bench fails below 510 |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass, in 35.7 s in the partition's run and 35.2 s in the top's (the machine was loaded) |
| Gate-level bench | every run, 4 starts, synthesized and final netlists | partition 24 of 24, top 24 of 24 |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 99.1%, top 99.5% / 99.3% |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 27 of 30 (90.0%), 19 of 20 (95.0%) |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 27 of 30 (90.0%), 16 of 20 (80.0%) |
| Partition cells (synthesis) | 84,000 at most (1.5 x 56,000), 28,000 planned | 73,583 with buffers and ties (68,770 without; 75,366 routed) |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,524 with buffers and ties (16,683 without; 24,833 routed with the ECO rounds) |
| Partition outline at 54% | rectangle, 21,820 um2 at most | die 164.92 x 132.30 um (21,819 um2), core 162.76 x 130.14 |
| Top outline | L-shape, 194,402 um2 at most (bounding box) | die 696.33 x 279.18 um (194,401 um2), notch 465.05 x 102.06 um |
| Partition setup and hold, sign-off | 0, both modes | every check passes; worst +21.9 ps setup at SS (`in_ready`), +8.7 ps hold at FF |
| Top setup and hold, sign-off | 0, both modes | every check passes; the PHY window through the partitions' views +1.8 / +5.6 ps at SS, +4.1 / +9.8 ps at TT, +6.4 / +11.7 ps at FF; elsewhere at least +24.4 ps of hold at SS and +9.1 ps at FF |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | 72 of 72 pins; offsets as the window check times them -19.4 to +23.2 ps at SS and -13.3 to +18.6 ps at FF (without the common-path credit -31.2 to +35.0 and -14.9 to +20.2 ps); PHY setup / hold at the rising edge at least 654.5 / 679.1 ps |
| Flat timing across both levels | 0 | every group passes at SS and FF: worst +1.8 / +5.6 ps at SS, +6.4 / +8.7 ps at FF |
| clk_core skew / insertion | 100 / 600 ps | 70.0 / 505.2 ps across the top and all partitions (SS, flat; rel2 63.2 / 515.2) |
| tx_clk skew / insertion | 80 / 350 ps | 49.6 / 205.0 ps (SS, flat, worst port, the band's flops included) |
| Clock-pin slew at TT | 60 ps | partition 51.0 ps, top 54.0 ps |
| Data slew at SS | 320 ps | passes at both levels (electrical) |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.77% (worst rail); top 1.12% VDD / 1.07% VSS with the partitions' own runs (block 1.68% / 1.84% of 3%) |
| Power, workload run at TT | (none) | block 214.18 mW with the partitions' own runs (35.44 mW a partition, 63.56 mW in the top's 12 memories, typical views, an estimate, 8.85 mW in the top's own cells) |
| DRC / LVS | clean | DRC and LVS pass at both levels (the deck on a fifth of each die's windows) |
| SLVT share | 32% at most | 18.4% partition, 16.2% top |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 569 flops a chain (the four transmit chains 455 with the band's flops) |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known |
| Utilization, channels | 54% start, 12 um | partition 56.1% routed (cells); top channels 10.90 / 10.90 / 10.47 um |
| Hold cuts inside one clock | proof, assertion or timed | every cut of the top judged and timed at SS and FF in both modes (`make check-exceptions`) |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes, the release
  notes, the design review tables (the architecture, and the output stage's redesign), and the
  frozen outlines with every later RTL change and its reason.
- Python reference model with an independent decoder; testbench vectors generated from it.
- The mends of the faults F1 to F7 (*Faults found at the pins after release 1.1*): the commit
  check with the buffer fullness floored at zero, marker errors popped, a transmit reset that
  meets a frame start reported, flags from the core and the FIFOs kept through a core or pixel
  reset, a slice stream's last word judged by its end, and an abort that sends the frames
  finished before it. Each has a bench test, first seen to fail on the RTL before its mend, and
  the specification and *Coding algorithm* say what the mended design does.
- Full RTL of both levels behind wrappers for SRAMs, clock gates and synchronizers, with scan ports
  for 23 chains a partition and 104 at the top.
- Self-checking top-level testbench: twelve runs covering every serious review finding; both
  mutant draws meet their bars, and every survivor but one (under Open) is killed by a test,
  proved equivalent by `make proofs`, or argued in the design review (*Surviving mutants*).
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees (the partition's clk_core tree, the top's trunk and the top's
  register tree of our own), routing, route repair, a hold ECO round on the routed partition,
  fill, GDS and views, and the top's ECO rounds in the default chain.
- **Both levels signed off (h1).** One `make -j2 signoff` of 1c32364 from a clean clone and an
  empty build folder: SIGNOFF PASS at `port_engine` with 28 checks and at `hasel_dsc` with 29,
  DRC and LVS among them, and the project's checks (`make checks`) pass on the same build. Run
  record *h1*.
- The PHY window: sign-off passes it through the partitions' views at SS, TT and FF, and flat
  timing holds all 72 pins at SS and FF. The per-port table gives each pin's offsets as the
  window check times them, so the ±25 ps applies to the figures shown.
- The `clk_core` tree across both levels: the first ECO round balances the top's register
  groups again on the routed parasitics (c1 100.5 ps of flat skew, rel2 63.2 ps, h1
  70.0 ps).
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`): flat timing and the per-port PHY table at SS and FF, the `clk_core` and
  `tx_clk` trees, utilization and channels, the SLVT share, the four-state reset simulation,
  the scan flush of 23 partition and 104 top chains, and the hold cuts inside one clock.
- On h1's build, after its make had ended: `make check-floorplan-top` (43 of 43 items on the top's
  tree stage) and `make check-insertion`. On a clone of the same commit, beside h1's partition
  runs: `make check-window` (1440 s on 3 jobs: the design passes 12 of 12 runs, and each of the
  two delayed-pin cases fails 12 of 12) and `make check-cases` (the good stand-in passes, and
  all 12 cases fail as they should, 79 s).
- CI (`.ci/run`, 5 cores, empty HOME) passed 10 of 10 steps in 2032 s from a clean clone of
  1c32364, beside h1's partition flow.

## Open

signoff/pending is empty: every item that the sign-off command judges passes in h1 at both
levels.

- **Constraints read before the parasitics.** The partition's hold ECO round, the flow's final
  reports and the views read the SDC before the routed parasitics, so their port budgets count
  from the register nearest the mean clock arrival without wires, as the top's rounds did before
  their mend. The partition's sign-off passes (its worst hold +8.7 ps at FF); changing the
  order would change the partition's layout, which would need its own run and sign-off. The
  written SDC of each mode (`6_final_<mode>.sdc`) names the reference register that those sessions chose.
- **F8.** After `rst_pix_n`, a port that held a `sof` word at its head and whose source carries
  on with its frame instead of starting a new one keeps the first such word until every port has
  a `sof` word, and flags a marker error. The specification requires a new frame on every port
  after a pixel or core reset; no RTL change and no committed test.
- **Mutant survivors of the mended RTL.** Both draws pass their bars (top 27 of 30 and 19 of 20
  in CI and in h1's sign-off, partition 27 of 30 and 16 of 20 in h1's). The top's Gray-pointer
  survivor (`pe_stream_ptr_sync.sv:25`) has no test yet; the other survivors are argued or proved in the
  design review (*Surviving mutants*).
- **Bench time.** In h1 the twelve runs took 35.7 s of simulation at the partition and
  35.2 s at the top, each beside the other level's flow or the project's checks, close to the
  40 s limit.
- **Unit bench.** `tests/unit/top/run.sh` passes its three benches on three seeds again
  (`top_ctrl_tb` is wired as the top wires its control blocks, and checks that a marker error
  raised just before a core reset is still flagged). It is not part of CI or sign-off. Its
  refused-set cases do not include an `initial_qp` or `flatness_qp` above 19.
- **B7's margin.** The design review asks 2 ps a side of the window; h1 gives +1.8 ps of setup
  at SS (`phy0_data[1]`) and +5.6 ps of hold. The release keeps the stage, for the reason that
  the release note gives. Derived from the stage's delays and timed flat on rel2's routed
  databases (`make trial-forwarded`), INVx1 as the band's chain inverter would leave at least +3.4 / +2.9
  ps at SS and +7.3 / +10.0 ps at FF; it needs its own routed run and sign-off.
- **Partition leftovers.** The partition keeps release 1.0's own forwarded-clock chain and port
  buffer, which drive an open pin (3.7 uW a partition in rel2), until its ports change.
- **Not run.** A build with `ECO=0`.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  The DRC deck runs on a fifth of each die's windows, and markers in the rules that stock
  blocks break too are not judged (in h1, 16,520 markers in 15 rules at the partition and
  136,953 in 17 at the top).

## ECO 1, outside the build

The error mask and error summary (`ERROR_MASK` at 0x010, `STATUS[3]`; *Ports and registers*,
Registers) stay a patch. `eco/rtl.patch` and `eco/tb.patch` with `eco/apply.sh` make the patched
copy, and still apply to the mended RTL at this commit. The ECO stage on release 1.1's routed top
(`eco/eco1.mk`, `flow/hasel_dsc/eco1.tcl`, `flow/hasel_dsc/eco1_compare.tcl`,
`designs/hasel_dsc_eco1.json`, `signoff/hasel_dsc_eco1.toml`) runs at commit a238028, where
`make hasel_dsc_eco1` built development run e1 on copies of d1's top (run record *e1*: 483 cells
added, 199 removed, 0 router markers). It is part of neither `make signoff` nor CI, and the
changed top was never signed off.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources, bench, coverage and mutants at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place`, `make route`, `make final` | the flow of both levels under build/flow/$(RUN) up to that stage; the partition's final stage follows one hold ECO round on its routed layout (`PE_ECO=N` sets the number, `PE_ECO=0` leaves it out), the top's up to three ECO rounds (`ECO=N`, `ECO=0`) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes |
| `make -j2 signoff` | the flow to GDS and the sign-off command on both levels in one build folder, the partition's run beside the top's build; then the top's run, the project's checks and the hand-off views (`SIGNOFF_JOBS` sets the sign-off command's cores, 6 by default) |
| `make proofs` | miter proofs of the mutants argued equivalent, each beside a mutant it must refute |
| `make checks`, `make check-cases` | the project's own checks on a run (`RUN=...`), among them flat timing, the per-port PHY table, the clock trees and the hold cuts inside one clock, and each check on its failing case |
| `make check-window` | the bench with the PHY pin checks bound to every partition, and its two delayed-pin cases, each of which must fail every run |
| `make band-timing` | the band stages' window, leaf and scan chains on the tree stage of a run (`RUN=...`), at SS and FF |
| `make trial-band` | the what-if of the output stage in the top's band on a routed top (`RUN=...`), at SS and FF |
| `make trial-forwarded` | the what-if of cell swaps on the forwarded clocks' path on a routed top (`RUN=...`, `FORWARDED_TRIALS`), flat at SS and FF, read only |
| `make check-insertion` | the clock insertion delays that the block presents at SS, TT and FF, for the integration notes |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
