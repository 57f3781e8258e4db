# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

<img src="runs/rel2_hasel_dsc_route.png" width="640" alt="the top with its four partitions after routing, run rel2">

**This commit is not signed off.** Release 1.1 (tag `v1.1`, release run rel2) is the last design
signed off at both levels, with SIGNOFF PASS at `port_engine` (28 passed) and at `hasel_dsc` (29
passed). Since then the RTL carries the mends of seven faults found at the block's pins, three of
them hangs, each with a bench test that fails before its mend (the design review, *Faults found
at the pins after release 1.1*, rows F1 to F7), and the specification says what the mended design
does. The mended RTL has not yet been signed off as a layout. Run f1 took it (commit 6ac2795)
through the whole flow: the partition routed with 0 markers and meets `clk_core`, but misses its
own 23 ps PHY window check, a leftover of release 1.0, by 0.47 ps of setup at SS, and the top
was still being built when this commit was made. This commit therefore constrains the
partition's PHY pins as ordinary `tx_clk` outputs, which the top's band samples again and times
against `fwd_clk<p>` on its own cells; that change has been through placement and early sign-off
only. The table below is release 1.1's (rel2, RTL of 65018fd) except for the rows under
*Mended RTL*. Release 1.0 (tag `v1.0`, run rel1) is the stage before the band's output stage.

- **PHY output stage in the top's band.** Each port's 18 pins come from SLVT scan flops in the
  band under its partition, on a leaf of the top's own `tx_clk<p>` tree, and `fwd_clk<p>` from
  an inverter and a delay cell on the same leaf (the specification, *Output stage and forwarded
  clock*, *The stage in the top's band*). Sign-off passes the ±25 ps window through the
  partitions' views at SS, TT and FF. The pins follow the partition's pins one `tx_clk` cycle
  later.
- **clk_core across the die.** The clock pin is on the south edge between partitions 1 and 2,
  and the top's registers have a tree of their own built like the partition's (the
  specification, *Clocking*), balanced again on the routed layout by the first ECO round: flat
  at SS, 515.2 ps insertion and 63.2 ps skew over 53,943 flops.
- **One build, both levels.** `make -j2 signoff` builds both levels in one folder, signs off the
  partition beside the top's build, then the top, the project's checks and the hand-off views.
  The GDS carries one fixed date, so the top's levels check finds the partition's run by digest.

## Targets and measured results

Runs are recorded under runs/ (*Runs*). rel2 is the release run of release 1.1 from 65018fd;
with the thread count pinned its partition repeated rel1's and d1's to the same netlists and
databases, and its top repeated d1's. Flat figures are the project's checks (`make checks`, part
of `make signoff`). The per-port PHY table with the common-path credit shown was made on rel2's
routed databases by the release commit's `check-phy-table`, since that table's layout postdates
65018fd; its pass or fail is the same check as in `make checks`.

| Target | Specification | Measured (rel2) |
|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510 Mpx/s (12 bpp, full-range noise); the bench fails below 510 |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass, in 34.8 s in the partition's run and 37.4 s in the top's (the machine was loaded) |
| Gate-level bench | every run, 4 starts, synthesized and final netlists | partition 24 of 24, top 24 of 24 |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 99.1%, top 99.5% / 99.2% |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 27 of 30 (90.0%), 20 of 20 |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 28 of 30 (93.3%), 16 of 20 |
| Partition cells (synthesis) | 84,000 at most (1.5 x 56,000), 28,000 planned | 73,276 with buffers and ties (68,491 without; 74,929 routed) |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,338 with buffers and ties (16,515 without; 25,012 routed with the ECO rounds) |
| Partition outline at 54% | rectangle, 21,820 um2 at most | die 164.92 x 132.30 um (21,819 um2), core 162.76 x 130.14 |
| Top outline | L-shape, 194,402 um2 at most (bounding box) | die 696.33 x 279.18 um (194,401 um2), notch 465.05 x 102.06 um |
| Partition setup and hold, sign-off | 0, both modes | every check passes; worst +0.9 ps setup and +1.0 ps hold at SS (the partition's own 23 ps window), +4.6 ps hold at FF |
| Top setup and hold, sign-off | 0, both modes | every check passes; the PHY window through the partitions' views +1.5 / +5.6 ps at SS, +3.8 / +9.8 ps at TT, +6.1 / +11.7 ps at FF; elsewhere at least +13.4 ps of hold at SS and +5.5 ps at FF |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | 72 of 72 pins; offsets as the window check times them -19.4 to +23.5 ps at SS and -13.3 to +18.9 ps at FF (without the common-path credit -30.9 to +35.0 and -14.8 to +20.4 ps); PHY setup / hold at the rising edge at least 654.9 / 679.0 ps |
| Flat timing across both levels | 0 | every group passes at SS and FF: worst +1.5 / +5.6 ps at SS, +6.1 / +4.6 ps at FF |
| clk_core skew / insertion | 100 / 600 ps | 63.2 / 515.2 ps across the top and all partitions (SS, flat, 53,943 flops) |
| tx_clk skew / insertion | 80 / 350 ps | 53.9 / 206.8 ps (SS, flat, worst port, the band's flops included) |
| Clock-pin slew at TT | 60 ps | partition 56.6 ps, top 54.7 ps |
| Data slew at SS | 320 ps | passes at both levels (electrical): worst 309.3 ps in the partition, 303.1 ps at the top |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.67% (worst rail); top 1.11% VDD / 1.06% VSS with the partitions' own runs (block 1.72% of 3%) |
| Power, workload run at TT | (none) | block 212.95 mW with the partitions' own runs (35.13 mW a partition, 63.56 mW in the top's 12 memories, typical views, an estimate, 8.87 mW in the top's own cells) |
| DRC / LVS | clean | DRC and LVS pass at both levels (the deck on a fifth of each die's windows) |
| SLVT share | 32% at most | 17.5% partition, 16.5% top |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 568 flops a chain (the four transmit chains 443 with the band's flops) |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known |
| Utilization, channels | 54% start, 12 um | partition 55.8% routed (cells); top channels 10.90 / 10.90 / 10.47 um |
| Hold cuts inside one clock | proof, assertion or timed | every cut judged and timed at SS and FF in both modes |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models.

### Mended RTL

| Target | Specification | Measured on the mended RTL |
|---|---|---|
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass at both levels (CI on 6ac2795): 36.2 s at the top and 37.3 s at the partition on 5 cores beside run f1, 20 to 22 s on a lighter load |
| Sustained pixel rate, slowest port | 510 Mpx/s | 510 Mpx/s (workload run) |
| Coverage, lines / branches | 90% / 90% | partition 99.4% / 99.1%, top 99.5% / 99.3% (CI on 6ac2795) |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 27 of 30 (90.0%), 19 of 20 (CI on 6ac2795) |
| Partition cells (synthesis) | 84,000 at most | 73,585 with buffers and ties (f1) |
| Partition, routed (f1) | setup and hold 0 | 75,190 cells, 57% utilization, SLVT 18.4%, 0 router markers; `clk_core` +0.24 ps of setup at SS; its own 23 ps PHY window -0.47 ps of setup on `phy_data[15]` and +0.06 ps of hold on `phy_data[8]` at SS (the flow's final reports) |
| Partition sign-off (f1) | SIGNOFF PASS | not finished when this commit was made; of the items done, `slack` fails (the partition's own PHY window -0.47 ps of setup at SS; two scan hops -2.0 and -0.8 ps of hold at FF) and `clocks` fails (clock-pin slew 63.6 ps at TT on 18 of 13,007 pins, the entropy coder's record flops); lock, size, structure, placement, grid, crossings, design, equiv, LVS, macros, bench, routing, coverage, electrical, parasitics, corners, power, exceptions, constrained, sdc, IR, DRC, rtl and gatesim pass |
| Top (f1) | SIGNOFF PASS | routed with the f1 partition's views when this commit was made, its ECO rounds running: +134.2 ps of setup and +9.1 ps of hold at global route (the flow's reports at SS); not signed off |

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
  mutant draws meet their bars, and every survivor is killed by a test, proved equivalent by
  `make proofs`, or argued in the design review (*Surviving mutants*).
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees (the partition's clk_core tree, the top's trunk and the top's
  register tree of our own), routing, route repair, a hold ECO round on the routed partition,
  fill, GDS and views, and the top's ECO rounds in the default chain.
- **Both levels signed off from one uninterrupted release run (rel2).** One `make -j2 signoff`
  from a clean clone of one commit and an empty build folder ends SIGNOFF PASS at `port_engine`
  (28 checks) and at `hasel_dsc` (29 checks, DRC and LVS among them), with d1's netlists,
  databases and GDS to the byte.
- The PHY window: sign-off passes it through the partitions' views at SS, TT and FF, and flat
  timing holds all 72 pins at SS and FF. The per-port table gives each pin's offsets as the
  window check times them, so the ±25 ps applies to the figures shown.
- The `clk_core` tree across both levels: the first ECO round balances the top's register
  groups again on the routed parasitics (c1 100.5 ps of flat skew, rel2 63.2 ps).
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`): flat timing and the per-port PHY table at SS and FF, the `clk_core` and
  `tx_clk` trees, utilization and channels, the SLVT share, the four-state reset simulation,
  the scan flush of 23 partition and 104 top chains, and the hold cuts inside one clock.
- On rel2's build also: the check of `make check-floorplan-top` (43 of 43 items on the tree stage, run as its recipe
  while the top was routing), `make check-window`
  (1066 s on 3 jobs: the design passes 12 of 12 runs, and each of the two delayed-pin cases
  fails 12 of 12), and `make check-cases` with the release commit's scripts (the
  good stand-in passes, and all 12 cases fail as they should, 119 s).

## Open

signoff/pending is empty: every item that the sign-off command judges passes in rel2 (release
1.1). The mended RTL has no sign-off run that passes yet.

- **The mended RTL as a layout.** f1 (6ac2795) misses the partition's own 23 ps PHY window
  check (above; the run record is *f1*). Its worst setup and worst hold fall on different pins,
  so no shift of the forwarded clock fixes both. This commit drops that check: the partition's
  PHY pins are ordinary `tx_clk` outputs in its constraints and sign-off budgets, as the band
  stage intended, and the window stays the top's, against `fwd_clk<p>` at the block pins. The
  change was run through the partition's placement with the CI settings (early sign-off and the
  floorplan check pass), not through routing. f1's partition sign-off also finds two scan hops
  into clock-gated pixel buffers 2.0 and 0.8 ps short of hold at FF in both modes: they lost
  about 12 ps after global route, and the partition's flow has no hold repair after detailed
  routing. Its clock pins also reach 63.6 ps of slew at TT on 18 leaf pins of the entropy
  coder's record flops, over the 60 ps limit (rel2: 56.6 ps). Next: a hold repair on the routed
  partition and the leaf slew, then one `make -j2 signoff` of both levels, then the README's
  table from that run.
- **F8.** After `rst_pix_n`, a port that held a `sof` word at its head and whose source carries
  on with its frame instead of starting a new one keeps the first such word until every port has
  a `sof` word, and flags a marker error. The specification requires a new frame on every port
  after a pixel or core reset; no RTL change and no committed test.
- **Mutant survivors of the mended RTL.** The top's draw on 6ac2795 passes its bars (27 of 30,
  19 of 20), but its Gray-pointer survivor (`pe_stream_ptr_sync.sv:25`) has no test yet (design
  review, *Surviving mutants*). The partition's draw on the mended RTL had not finished.
- **Bench time.** On 5 cores beside a layout run the twelve runs took 36.2 s at the top and 37.3 s
  at the partition, close to the 40 s limit.
- **Unit bench.** `tests/unit/top/run.sh` passes its three benches on three seeds again
  (`top_ctrl_tb` is wired as the top wires its control blocks, and checks that a marker error
  raised just before a core reset is still flagged). It is not part of CI or sign-off. Its
  refused-set cases do not include an `initial_qp` or `flatness_qp` above 19.
- **B7's margin.** The design review asks 2 ps a side of the window; rel2 gives +1.5 ps of
  setup at SS (port 3) and +5.6 ps of hold. The release keeps it, for the reason that the
  release note gives. Derived from the stage's delays and timed flat on rel2's routed databases
  (`make trial-forwarded`), INVx1 as the band's chain inverter would leave at least +3.4 / +2.9
  ps at SS and +7.3 / +10.0 ps at FF; it needs its own routed run and sign-off.
- **Partition leftovers.** The partition keeps release 1.0's own forwarded-clock chain and port
  buffer, which drive an open pin (3.7 uW a partition in rel2), until its ports change.
- **Not run.** A build with `ECO=0`.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  `.ci/run` passed 10 of 10 steps in 1896 s from a clean clone of 6ac2795 on 5 cores beside f1.
  This commit changes the partition's constraints and sign-off budgets after that; of the CI
  steps that read them, the partition's flow through placement, its early sign-off and the
  floorplan check with its failing case were run again and pass.
  The DRC deck runs on a fifth of each die's windows, and markers in the rules that stock
  blocks break too (14 at the partition, 18 at the top) are not judged.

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
