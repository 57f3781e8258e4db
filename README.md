# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![port engine after routing, run r6](runs/r6_port_engine_route.png)

The design is **not signed off**. The RTL is **frozen** (partition since 507ed89, top since
12c0179; outlines in doc/plan.rst, *Frozen outlines*). Run r6 built the partition by `make` from a
clean clone, with a port buffer on every PHY pin, and its whole sign-off run was recorded: 23
checks pass, and the PHY window, the register proof, slews on the test_mode net and one routing
marker stay open. The top's sign-off ran every check on t6 (the top routed on r5's views) in
groups: layout, DRC, LVS, power and IR drop pass. The fixes its findings asked for are in t7b,
the top on r6's views, routed to 0 markers from a clean clone; its sign-off has not run yet. Figures
below name their run; this README describes commit state after 54ab8d3.

## Targets and measured results

Runs are recorded in runs/runs.rst. r6 is the partition's RTL of 507ed89 with the flow of
162c49b and views of cf15091; r5 the same RTL with the flow of e857030; t6 the top (RTL of
598b688) on r5's views with the flow of 14700a2; t7 the top at 12c0179 on r6's views.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510.000 Mpx/s (12 bpp, full-range noise); the bench fails below 510 | r6 sign-off bench |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass; 43 to 50 s on a loaded machine (52 s before the bench's time steps and parameter sends were cut) | sign-off bench, bcb5b05 |
| Gate-level bench, partition | every run, 4 starts, synthesized and final netlists | 24 of 24 pass | r6 sign-off |
| Gate-level bench, top | the same | 0 of 24: an RTL assertion in the partition fires at the first edge from a random start | t6 sign-off |
| Coverage, lines / branches | 90% / 90% | 99.4% / 99.1% (partition run); passes at the top | r6, t6 |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 | t6 sign-off, bcb5b05 |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 | r6 sign-off |
| Partition cells (synthesis, without buffers and ties) | 84,000 at most (1.5 x 56,000), 28,000 planned | 67,576 (72,331 with buffers) | r6 |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,298 (25,349 at global route) | t6, t7 |
| Partition outline at 54% | rectangle | die 164.92 x 132.30 um, core 162.76 x 130.14 | r6 |
| Top outline | L-shape | die 696.33 x 279.18 um, notch 465.05 x 102.06 um | t7 |
| Partition clk_core setup / hold, routed | 0 | +12.6 ps at SS / +0.7 ps at FF | r6 final reports |
| Partition setup and hold, sign-off | 0, both modes | every path but the PHY window; shift +4.46 ns / +0.7 ps | r6 sign-off |
| Top setup / hold, routed | 0 | clk_core +23.9 ps at SS / two scan inputs -4.6 ps at FF | t6 |
| Top setup / hold, routed on r6 | 0 | clk_core +127.3 ps at SS / line-buffer scan inputs -7.8 ps at FF | t7b final reports |
| Partition PHY window | ±20 ps (partition's share of ±25 ps) | setup -46.9 / hold -43.6 ps at SS, -28.2 / -24.9 at TT, -17.9 / -15.1 at FF | r6 sign-off |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | 0 of 4 ports: offsets -53.1 to +84.8 ps at SS, -24.8 to +46.0 at FF | t6 with r5, `check-phy-table` |
| Output multiplexer select before data | > 0 at SS and FF | 119.2 ps at SS, 64.8 ps at FF | r5, `check_outmux.tcl` |
| clk_core skew / insertion | 100 / 600 ps | partition 131 / 268-399 ps (SS, routed, every sink), sign-off 83.3 / 328.5 ps; across the top and all partitions 120.0 / 877.1 ps (SS, flat) | r6; t6, `check-clock-tree` |
| tx_clk skew / insertion | 80 / 350 ps | 48 / 136-184 ps (SS, routed) | r6 |
| Clock-pin slew at TT | 60 ps | partition 50.3 ps; top 235.9 ps on 62 pins (t6), 0 pins over after the tree on t7 | r6, t6, t7 |
| Data slew at SS | 320 ps | partition: 7 pins on test_mode, up to 365.7 ps; top: 28 pins (t6), 0 at global route (t7) | r6, t6, t7 |
| Port buffers | every switching port | partition passes; top: band of 76 buffers since t7, not yet signed off | r6, t7 |
| Flat timing across both levels | 0 | clk_core setup -303.9 ps at SS (9 endpoints into port 3); PHY window -67.8 / -36.1 ps at SS, -29.0 / -7.8 ps at FF | t6 with r5, `check-flat-timing` |
| Static IR drop | 1.0% partition, 2.0% top | 0.64% partition, 1.03% top (VDD) | r6, t6 sign-off |
| Power, workload run | (none) | 32.7 mW a partition, 201.5 mW the top (TT) | r6, t6 sign-off |
| DRC / LVS | clean | pass at both levels (markers in rules that stock blocks break too are not judged) | r6, t6 sign-off |
| SLVT share | 32% at most | 17.1% partition, flops RVT, tree buffers LVT | r6, `cell_mix.py` |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed | r3, `make check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | r3 |
| Utilization, channels | 54% start, 12 um | partition 53.6% at the start, 56.9% routed; channels 10.96 / 10.53 / 10.96 um | r6; r3 |
| Hold buffers at the top | (none) | 3,052 (13,614 on r3) | t6 |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models. r6's sign-off was one
whole run with `--record` (runs/signoff.csv); the top's ran in groups and is not recorded.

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
  views. The partition (r6) builds from a clean clone with `make`.
- The partition on its current RTL: routed, whole sign-off run recorded, with clk_core and tx_clk
  met at every corner, port buffers, DRC, LVS, IR drop, power, gate-level runs, equivalence,
  crossings, clocks and both mutant bars passing.
- The top's sign-off has run every check once (t6): layout, DRC, LVS, power and IR drop pass, and
  its structure and crossings configuration passes on a rerun.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`).

## Open

Each open item stands in signoff/pending with its figure.

- **Top on r6.** t7 stopped in detailed route with the notch's south-edge pins unconnected;
  with the pins back on t6's track phase, t7b routed to 0 markers. Its final reports show hold
  misses of up to 7.8 ps at FF on line-buffer scan inputs and 20 pins over 320 ps of slew at SS;
  its GDS, views, flat checks and sign-off have not run. The top's sign-off figures are t6's.
- **PHY window.** No pin holds its window (r6: -46.9 ps setup, -43.6 ps hold at SS). Data and
  forwarded clock share the tx_clk pin and the select driver, but one is data and the other a
  generated clock's source path, so sign-off credits nothing they share, and their late paths run
  about 25% longer than the early ones. The stage needs a far shorter path from the `tx_clk` pin
  or gates with a narrow capacitance range (doc/plan.rst, *Output stage and forwarded clock*).
  Through the partition's Liberty view the top reads a kinder window (-12.7 ps), since an arc
  holds one delay a corner; the flat per-port table is the figure to use.
- **Top clock tree.** clk_core insertion is 877.1 ps at SS across the top and all partitions
  (600), with 120.0 ps of skew (100), flat on t6. The farthest partition pin is 594 um from the
  west pin, which costs about 500 ps of trunk. Flat, nine clk_core paths from the line buffers
  into port 3 miss setup by up to 303.9 ps where the two trees meet.
- **Top gate-level runs.** At the top the partitions are simulated as RTL, and an assertion in
  `pe_ssm.sv`, disabled by a reset made from flip-flops, fires at the first edge from a random
  start. The partition's RTL is frozen, so this waits for a reason-listed change.
- **Register proof.** 384 of 12,859 partition registers differ in sign-off's proof against the
  RTL. All were read: 382 read registers that synthesis merged with an equal twin or whose
  sign-extension bits it folded, which the proof cannot pair (each merge shown equal by
  induction), and 2 are unused bits kept by the hierarchy. Keeping the twins apart in synthesis
  (+0.5% cells) pairs them in a trial, not yet through layout.
- **Partition slews and routing.** 7 pins on the test_mode net exceed 320 ps (up to 365.7 ps),
  since port buffering and repair skip a net that functional timing holds constant; one M3
  corner-spacing marker that the router does not report. Neither is mended yet.
- **Top ECO stage.** `make ECO=1` runs a hold, slew and capacitance ECO on the routed top; on a
  copy of t6 it left one hold miss of 1.25 ps and one slew of 362 ps. It has not run on a
  floorplan with the test_mode buffers, so it is outside the default run.
- **Top spine drivers** over their capacitance limit (109.3 fF on t6) are not mended.
- **Record.** The top's sign-off has not run whole, so it has no record, and its levels check
  fails while the partition's run is not PASS.
- **Flow stamps.** Each stage's stamp includes the shared stage scripts, so an edit in a
  top-level branch of one marks the partition stale, although nothing at its level changes.
- **Own checks.** The flat checks read the partition's internal exceptions from
  `scripts/flat_partition.sdc`, a copy that must be kept in step by hand. Icarus cannot run the
  RTL, so the four-state reset simulation runs on gate-level netlists. The flat checks have not
  run on r6.
- **Not done.** The coding is not checked against the VESA C model, which is not on this machine.
  CI takes longer than its 20-minute aim, and the bench has not been shown under 40 s on an idle
  machine. Three partition mutants (pe_stream_link.sv:55, pe_code.sv:324 and pe_ingress.sv:108)
  survive with neither a test nor a shown equivalence, two more (pe_ratebuf.sv:181 and :189) show
  no effect at the ports by reading, the top draw's survivors at pe_ingress.sv:136,
  pe_stream_ptr_sync.sv:47, pe_tx_outmux.sv:25 and cfg_bcast.sv:47 were not investigated, and the
  other survivors were judged equivalent by reading the RTL, not by proof.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources, bench, coverage and mutants at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place`, `make route`, `make final` | the flow of both levels under build/flow/$(RUN) up to that stage; `ECO=1` adds the top's ECO stage |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes |
| `make signoff` | the flow to GDS and the sign-off command on both levels |
| `make checks`, `make check-cases` | the project's own checks on a run, and each check on its failing case |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
