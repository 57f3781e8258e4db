# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![the top with its four partitions after routing, run t7b](runs/t7b_hasel_dsc_route.png)

The design is **not signed off**. The RTL is **frozen** (partition logic since 507ed89, top since
12c0179; outlines in doc/plan.rst, *Frozen outlines*); since then only the partition's assertions
have changed, with a reason from the top's gate-level runs. Both levels were built by `make` from
a clean clone and have had a whole sign-off run in both modes, recorded in runs/signoff.csv:

- the partition, r6: 23 checks pass; the PHY window, the register proof, slews on the test_mode
  net and one routing marker stay open;
- the top, t7b (on r6's views): 25 checks pass, among them DRC, LVS, IR drop, clocks, the
  gate-level runs and both mutant bars; the PHY window through the partition's views, 20 routed
  slews, hold at FF on scan inputs and the levels check stay open;
- the top, t7d (t7b after two ECO rounds on the routed database), also recorded: 26 checks pass
  and nothing fails; the PHY window through the views, 2 slews and the levels check stay open
  (runs/t7b_hasel_dsc_signoff.rst).

Flat timing across both levels passes clk_core at SS, and the PHY window (about +-60 ps against
+-25 ps) and the clk_core insertion across the die (886 ps against 600 ps) are the main open
targets. Figures below name their run; this README describes the state at the commit that adds
it, after f1134f5.

## Targets and measured results

Runs are recorded in runs/runs.rst. r6 is the partition's RTL of 507ed89 with the flow of
162c49b and views of cf15091. t7b is the top at 12c0179 with the flow of 54ab8d3 on r6's views;
t7c and t7d are t7b after one and two rounds of the ECO stage (flow of f1134f5). Older runs (r5,
t6) are kept in runs/ for comparison.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510.000 Mpx/s (12 bpp, full-range noise); the bench fails below 510 | t7b sign-off bench |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass; the runs take 36.5 s together on an idle machine (36.0 s at 7a7598f, before the stall run's bursts; 50.7 s before the cuts in run time) | sign-off bench, 395dcee |
| Gate-level bench, partition | every run, 4 starts, synthesized and final netlists | 24 of 24 pass | r6 sign-off |
| Gate-level bench, top | the same | 24 of 24 pass (0 of 24 on t6, before the partition's assertions waited for the core reset) | t7b, t7d sign-off |
| Coverage, lines / branches | 90% / 90% | 99.5% / 99.2% | t7b sign-off |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 | t7b, t7d sign-off; 395dcee |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 | r6 sign-off |
| Partition cells (synthesis, without buffers and ties) | 84,000 at most (1.5 x 56,000), 28,000 planned | 67,576 (72,331 with buffers) | r6 |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,186 (25,181 routed, 25,565 after the ECO rounds) | t7b, t7d |
| Partition outline at 54% | rectangle | die 164.92 x 132.30 um, core 162.76 x 130.14 | r6 |
| Top outline | L-shape | die 696.33 x 279.18 um, notch 465.05 x 102.06 um | t7b |
| Partition clk_core setup / hold, routed | 0 | +12.6 ps at SS / +0.7 ps at FF | r6 final reports |
| Partition setup and hold, sign-off | 0, both modes | every path but the PHY window; shift +4.46 ns / +0.7 ps | r6 sign-off |
| Top setup and hold, sign-off | 0, both modes | clk_core +127.3 ps at SS; hold -7.8 ps at FF on 12 scan inputs; PHY pins through r6's views -12.9 / -14.0 ps at SS | t7b sign-off |
| Top setup and hold after the ECO rounds | 0, both modes | hold met at every corner in both modes (+3.6 ps at FF); clk_core +128.1 ps at SS; PHY pins through r6's views -12.9 / -14.0 ps at SS | t7d sign-off |
| Partition PHY window | ±20 ps (partition's share of ±25 ps) | setup -46.9 / hold -43.6 ps at SS, -28.2 / -24.9 at TT, -17.9 / -15.1 at FF | r6 sign-off |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | 0 of 4 ports: offsets -59.2 to +62.2 ps at SS, -28.8 to +31.3 at FF; PHY setup / hold at the rising edge at least 599.0 / 693.3 ps | t7d with r6, `check-phy-table` (t7b the same) |
| Output multiplexer select before data | > 0 at SS and FF | 118.2 ps at SS, 68.0 ps at FF | r6, `check-outmux` |
| clk_core skew / insertion | 100 / 600 ps | partition 131 / 268-399 ps (SS, routed, every sink), sign-off 83.3 / 328.5 ps; across the top and all partitions 139.0 / 885.6 ps (SS, flat) | r6; t7d, `check-clock-tree` |
| tx_clk skew / insertion | 80 / 350 ps | 30.0 / 193.8 ps (SS, flat, every port) | t7d, `check-clock-tree` |
| Clock-pin slew at TT | 60 ps | passes at both levels (partition 50.3 ps) | r6, t7b sign-off |
| Data slew at SS | 320 ps | partition: 7 pins on test_mode, up to 365.7 ps; top: 20 pins, up to 391.2 ps (t7b), 2 pins at 359.9 and 339.6 ps after the ECO rounds (t7d) | r6, t7b, t7d sign-off |
| Port buffers | every switching port | pass at both levels | r6, t7b sign-off |
| Flat timing across both levels | 0 | clk_core +17.5 ps setup and +10.7 ps hold at SS; PHY window -45.2 / -42.2 ps at SS, -14.3 / -11.8 ps at FF | t7d with r6, `check-flat-timing` |
| Static IR drop | 1.0% partition, 2.0% top | 0.64% partition, 1.03% top (VDD) | r6, t7b sign-off (t7d 0.91%, with the partitions by their views only) |
| Power, workload run | (none) | 32.7 mW a partition, 201.7 mW the top (TT) | r6, t7b sign-off (t7d's 71.0 mW leaves the partitions' own runs out) |
| DRC / LVS | clean | pass at both levels (markers in rules that stock blocks break too are not judged) | r6, t7b, t7d sign-off |
| SLVT share | 32% at most | 17.1% partition, 15.0% top; flops RVT, tree buffers LVT | r6, t7d, `check-cell-mix` |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed, at most 562 flops a chain | t7b with r6, `check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | t7b with r6, `check-reset-x` |
| Utilization, channels | 54% start, 12 um | partition 53.6% at the start, 55.8% routed (cells); top channels 10.90 / 10.90 / 10.47 um | r6; t7d, `check-area` |
| Hold cuts inside one clock | proof, assertion or timed | every cut judged and timed, except the partition's shift cut from the frame descriptors | t7d with r6, `check-exceptions` |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes, the design review
  table, and the frozen outlines.
- Python reference model with an independent decoder; testbench vectors generated from it.
- Full RTL of both levels behind wrappers for SRAMs, clock gates and synchronizers, with scan ports
  for 23 chains a partition and 104 at the top. The RTL is frozen.
- Self-checking top-level testbench: twelve runs covering every serious review finding; both
  mutant draws meet their bars.
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees (the top with its own clk_core trunk), routing, fill, GDS and
  views, and an ECO stage for the routed top. Both levels build from a clean clone with `make`.
- Whole sign-off runs of both levels in both modes, recorded: r6 (partition) and t7b (top). At the
  top DRC, LVS, IR drop, power, clocks, crossings, structure, the RTL and netlist proofs, the
  gate-level runs and both mutant bars pass.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`).

## Open

Each open item stands in signoff/pending with its figure.

- **PHY window.** No pin holds its window (r6: -46.9 ps setup, -43.6 ps hold at SS; flat on t7d
  offsets of -59.2 to +62.2 ps against +-25 ps). Data and forwarded clock share the tx_clk pin
  and the select driver, but one is data and the other a generated clock's source path, so
  sign-off credits nothing they share, and their late paths run about 25% longer than the early
  ones. The stage needs a far shorter path from the `tx_clk` pin or gates with a narrow
  capacitance range (doc/plan.rst, *Output stage and forwarded clock*). Through the partition's
  Liberty view the top reads a kinder window (-12.9 ps), since an arc holds one delay a corner;
  the flat per-port table is the figure to use.
- **Top clock tree.** clk_core insertion is 885.6 ps at SS across the top and all partitions
  (600), with 139.0 ps of skew (100), flat on t7d. The farthest partition pin is 594 um from the
  west pin, which costs about 500 ps of trunk, and the partition adds 268 to 399 ps.
- **Top slews.** After two ECO rounds two pins stay over 320 ps (359.9 and 339.6 ps at SS, about
  the same at FF, so the wire dominates). Their net carries `rst_core_n` from the west pin to the
  partitions and runs from the band under the partitions up the 2.16 um gap between the die's
  west edge and port 0 on M3. A wider rule on that net, or its buffers placed on the way above the
  partitions, should mend it; the ECO rounds are not yet in the default run.
- **Register proof.** 384 of 12,859 partition registers differ in sign-off's proof against the
  RTL. All were read: 382 read registers that synthesis merged with an equal twin or whose
  sign-extension bits it folded, which the proof cannot pair (each merge shown equal by
  induction), and 2 are unused bits kept by the hierarchy. Keeping the twins apart in synthesis
  (+0.5% cells) pairs them in a trial, not yet through layout.
- **Partition slews and routing.** 7 pins on the test_mode net exceed 320 ps (up to 365.7 ps),
  since port buffering and repair skip a net that functional timing holds constant; one M3
  corner-spacing marker that the router does not report. Neither is mended yet.
- **Partition layout behind its RTL.** The partition's assertions now wait for the core reset
  (they fired at the top's first clock edge from a random start), which adds an input to two
  modules that only the assertions read. r6 was built before that change, so `make` resynthesizes
  the partition, and the top's levels check reads r6's run as changed since.
- **Levels.** The top's levels check stays open while the partition's run is not PASS.
- **Exceptions inside one clock.** Every hold cut is judged by `check-exceptions` except the
  partition's shift cut from the frame descriptors: with the test enable held at 1, OpenSTA passes
  no rising edge through a clock gate, so the script times none of those flops in shift (sign-off
  times them, but not under the cut). Two cut paths into synchronizers and the held words' shift
  paths are timed by the script only, not proved.
- **Flow stamps.** Each stage's stamp includes the shared stage scripts and the constraints, so a
  comment in one marks every later stage of both levels stale.
- **Own checks.** The flat checks read the partition's internal exceptions from
  `scripts/flat_partition.sdc`, a copy that must be kept in step by hand. Icarus cannot run the
  RTL, so the four-state reset simulation runs on gate-level netlists.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  CI runs its steps in five lanes side by side, with thread counts set for the whole machine. From
  a clean clone held to 4 cores it took 1831 s (c478800, 1995 s on 9413266), the top's mutant draw
  being the longest lane. Its time on the whole machine, against the 20-minute aim, is not yet
  measured.
  Of the survivors of both mutant draws one now has a test
  (pe_ingress.sv:108); two are shown equivalent by a proof run outside the repository, the others
  by argument only, and pe_stream_link.sv:55 is not settled (doc/design_review.rst, *Surviving
  mutants*). The partition's draw has not been rerun since its new test.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources, bench, coverage and mutants at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place`, `make route`, `make final` | the flow of both levels under build/flow/$(RUN) up to that stage; `ECO=1` or `ECO=2` add one or two rounds of the top's ECO stage ahead of its final stage (t7d was made with two) |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes |
| `make signoff` | the flow to GDS and the sign-off command on both levels |
| `make checks`, `make check-cases` | the project's own checks on a run (`RUN=...`), among them flat timing, the per-port PHY table, the clock trees and the hold cuts inside one clock, and each check on its failing case |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
