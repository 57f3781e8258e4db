# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![port engine after routing, run r3](runs/r3_port_engine_route.png)

The design is **not signed off**, and the RTL is **not frozen**. Run r3 took both levels through
scan, clock trees and routing, and the partition through GDS, its views and a full sign-off run
in both modes. Of that run's checks 18 passed, 9 failed and the size check stood open; two of the
failures (structure and crossings) were faults of the configuration and pass on a rerun. The top
was placed around the r3 partitions and given its clock trees, but its detailed route stopped at
1,032 markers (notch pins half outside the die, since fixed in the floorplan), its clock tree is
far from its targets and it has had no sign-off run. The partition's RTL has since been reduced from
106,392 to 73,038 cells (run r4), which brings it under the specification's synthesis bar, but
that RTL has only been placed and given its clock trees. What is closed and what is open is
listed below.

## Targets and measured results

Runs are recorded in runs/runs.rst. r3 is the RTL of b16f19a for the partition (the top's RTL of
e013ab9), with the flow of b5da7e5 and later; r4 is the reduced RTL of 4954df6.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510.000 Mpx/s (12 bpp, full-range noise) | bench `+test=workload`, 1ae5b6d and 54d6e01 |
| Bench on the RTL | every run passes | 12 of 12 runs pass | signoff bench, r3 sign-off (1ae5b6d); 54d6e01 |
| Gate-level bench, partition | every run, 4 starts, synthesized and final netlists | 24 of 24 pass | r3 sign-off |
| Coverage, lines / branches | 90% / 90% | passes at both levels (99.6% / 99.5% partition on r3's RTL) | r3 sign-off; `--only coverage` on aea2b40 |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 24 of 30 (fails), 19 of 20 on the reduced RTL; 28 of 30, 19 of 20 before it | `--only mutants` on aea2b40; f0ac41d |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 24 of 30, 13 of 20 (fails) | r3 sign-off |
| Partition cells (synthesis, without buffers and ties) | 84,000 at most (1.5 x 56,000), 28,000 planned | 98,435 (r3); 68,362 (r4, 73,038 with buffers) | r3 (b16f19a); r4 (4954df6) |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,298 (16,471 without buffers and ties) | r3 (e013ab9) |
| Partition outline at 54% | rectangle | 185.2 x 148.2 um (r3); 162.8 x 130.1 um (r4) | r3, r4 |
| Partition clk_core setup, routed, SS | 0 | +17.5 ps | r3 flow reports |
| Partition clk_core setup, placed, SS | about -55 ps | -2.5 ps | r4 |
| Top setup, placed, SS | about -55 ps | +37.9 ps (hold -78.7 ps, not yet repaired at that stage) | r3 |
| Partition hold, routed | 0 | -12.4 ps SS, -3.5 ps FF (one scan input) | r3 sign-off |
| Partition PHY window | ±20 ps (partition's share of ±25 ps) | setup -71.7 ps, hold -55.6 ps at SS; -23.5 / -24.8 ps at FF | r3 sign-off |
| Output multiplexer select before data | > 0 at SS and FF | 224.2 ps at SS, 112.2 ps at FF | r3, `make check-outmux` |
| clk_core skew / insertion | 100 / 600 ps | partition 102 / 440 ps (SS, routed); across the top and all partitions 282.8 / 1,829.4 ps (SS, top after its tree, estimated wires) | r3 |
| tx_clk skew / insertion | 80 / 350 ps | partition 138 / 376 ps (SS, routed) | r3 |
| Clock-pin slew at TT | 60 ps | 173.7 ps at a rate-buffer address flop, 59 pins over | r3 sign-off |
| Data slew at SS | 320 ps | 415 ps, 35 pins over | r3 sign-off |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | 0 of 4 ports: -99 to +126 ps at SS, -61 to +62 ps at FF | r3, top after its tree (estimated wires), routed partition |
| Flat timing across both levels | 0 | setup -447.7 ps, hold -107.7 ps at SS; hold -147.4 ps at FF | r3, same data |
| Static IR drop | 1.0% partition, 2.0% top | 0.36% partition | r3 sign-off |
| Power, workload run | (none) | 42.0 mW a partition | r3 sign-off |
| DRC / LVS | clean | partition passes both (20,594 DRC markers lie in the rules that stock blocks break too, which are not judged) | r3 sign-off |
| SLVT share | 32% at most | 17.6% partition (routed); 17.1% (r4 placed); 11.1% top | r3, r4 |
| Scan chains | 700 flops at most | 631 (23 partition chains), 104 top chains flushed | r3, `make check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | r3 (top 5_cts, partition 6_final netlists) |
| Utilization, channels | 54% start, 12 um | partition 54.9%; channels 10.96 / 10.53 / 10.96 um | r3, `make check-area` |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes and the design
  review table.
- Python reference model with an independent decoder; testbench vectors generated from it.
- Full RTL of both levels behind wrappers for SRAMs, clock gates and synchronizers, with scan ports
  for 23 chains a partition and 104 at the top.
- Self-checking top-level testbench: twelve runs covering every serious review finding, passing on
  the RTL and on the partition's synthesized and routed netlists.
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees, routing, fill, GDS and views.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`).

## Open

Each open item stands in signoff/pending with its figure.

- **PHY window.** No port holds its ±25 ps window. The data and the forwarded clock leave through
  the same output multiplexers, but sign-off's 5% derate counts the whole 230 ps path from the
  `tx_clk` pin to the pins late on one side and early on the other, without credit, and the
  multiplexer's rise and fall arcs differ. The output stage as planned cannot meet the check as
  written; the select path must become much shorter, or the plan must change.
- **Shift mode.** The PHY pins also move at the falling select edge in shift (-373.7 ps at SS),
  because each pin's two flops are neighbours in a chain. Holding the select low in test mode is
  the planned fix, not yet in the RTL.
- **Top clock tree.** clk_core reaches the top's registers 1,158 to 1,574 ps after the pin (416 ps
  of skew) on estimated wires, against 600 and 100 ps. The tree builder matched the registers to
  the partitions' insertion with delay buffers and put repeaters on the 400 um root net; an own
  trunk along the spine is the next step (runs/r3_hasel_dsc_route.rst). The line buffers' and
  FIFOs' data inputs still miss hold by up to 141 ps.
- **Top not routed.** The top's detailed route stopped at 1,032 markers, because the pins on the
  notch edges sat half outside the die; the floorplan now moves them inside, but the rerun did not
  finish. The top has no GDS, views or sign-off run, and flat timing and the per-port table were
  run on the top after its clock trees, with estimated wires.
- **Mutants on the reduced RTL.** The top-level draw catches 24 of 30 (bar 85%); the survivors
  in rate control, the above-line window, the substream multiplexer and a pointer crossing come
  from the area work and need tests.
- **Partition, routed (r3).** A scan input misses hold by 12.4 ps, 35 pins exceed the 320 ps
  slew at SS, 59 clock pins exceed 60 ps of slew at TT (rate-buffer read flops hung on one leaf),
  and tx_clk has 138 ps of skew and 376 ps of insertion (80 and 350). The sign-off's register
  proof against the RTL leaves 717 registers unmatched, which is not understood yet, though the
  gate-level runs and the netlist equivalence pass.
- **Reduced RTL not routed.** The RTL after 4954df6 has been placed and given its clock trees
  only (r4). Its 144 clock gates raise clk_core's skew inside the partition to 138 ps.
- **Mutants at the partition level.** The partition's own draw on r3's RTL caught 24 of 30 and
  13 of 20; the RTL has changed since and the draw must be run again and answered with tests.
- **Clock cells' flavour.** The tree builder's dummy loads are LVT and SLVT (20 in the partition,
  72 in the top), where clock cells should be RVT.
- **Record.** The r3 sign-off was run without `--record`, so runs/signoff.csv is not written.
- **Own checks.** The flat checks read the partition's internal exceptions from
  `scripts/flat_partition.sdc`, a copy of lines of the partition's constraints that must be kept
  in step by hand. It still holds the falling-select-edge exception that the partition's own
  constraints dropped after r3, because the flat checks' small stand-in design has that path and
  fails without it; that difference is not resolved. Icarus cannot run the RTL (it rejects `pe_ratectl` and crashes on `pe_code`),
  so the four-state reset simulation runs on gate-level netlists.
- **Not done.** The RTL is not frozen. The coding is not checked against the VESA C model, which
  is not on this machine. CI takes longer than its 20-minute aim. Three top-level mutants survive,
  each judged unobservable at the pins by reading the RTL, not by proof.

## Using it

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD and ORFS
(`$FLOW_HOME`), Yosys with the slang front end, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | the CI run (also `.ci/run`): sign-off of sources, bench, coverage and mutants at both levels, the partition's flow through placement with its stage checks, early sign-off at both levels, the floorplan and scan check with its failing case |
| `make place`, `make route`, `make final` | the flow of both levels under build/flow/$(RUN) up to that stage |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and the SDC of both modes |
| `make signoff` | the flow to GDS and the sign-off command on both levels |
| `make checks`, `make check-cases` | the project's own checks on a run, and each check on its failing case |
| `python3 model/hasel.py check` | model self-check on every case |

`build/` may be a link to a cache folder; every stage reruns when the content of its inputs
changes.
