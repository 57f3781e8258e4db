# Hasel-DSC

Hasel-DSC is the display stream compression encoder of an 8K60 display controller: four pixel
ports, eight vertical slices of up to 960 pixels coded with the VESA DSC 1.2a coding tools, and
four PHY lane groups of 16 data and 2 control bits with a forwarded clock. It is built in ASAP7 at
900 MHz as one top level, `hasel_dsc`, holding four copies of the hardened partition `port_engine`
and twelve SRAM macros of its own (four input FIFOs and eight line buffers); each partition holds
two rate-buffer macros.

![port engine after routing, run r5](runs/r5_port_engine_route.png)

The design is **not signed off**, and the RTL is **not frozen**. Run r5 took the partition on its
current RTL (507ed89) through scan, LVT clock trees, routing, GDS and views, and through sign-off
in both modes at SS, TT and FF, run in groups: every check passes but three. The PHY window misses
by 13 to 48 ps at every corner, the PHY outputs have no port buffers, and the proof against the
RTL leaves 384 registers unexplained. The top has been routed to a clean database (t6) on the
routed partition's views, with a clock trunk of its own, and merged into a GDS; of its sign-off only
the layout group (placement, macros, grid, routing: pass) and the timing group (slack, clocks and
electrical fail) have run. Its clk_core insertion
(877 ps flat) is far over the 600 ps target. What is closed and what is
open is listed below.

## Targets and measured results

Runs are recorded in runs/runs.rst. r5 is the partition's RTL of 507ed89 with the flow of e857030;
t6 is the top (RTL unchanged since 598b688) on r5's views with the flow of 14700a2; t5b the same
top on early views of r4's partition; r3 is the earlier, larger RTL.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained pixel rate, slowest port | 510 Mpx/s | 510.000 Mpx/s (12 bpp, full-range noise); the bench now fails below 510 | bench `+test=workload`, a848baf |
| Bench on the RTL | every run, under 40 s | 12 of 12 runs pass; 52 s in all (over the 40 s aim) | signoff bench, a848baf |
| Gate-level bench, partition | every run, 4 starts, synthesized and final netlists | 24 of 24 pass | r5 sign-off |
| Coverage, lines / branches | 90% / 90% | passes at both levels | a848baf |
| Mutants, top-level draw | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 | a848baf |
| Mutants, partition-level draw | 85% of 30, 70% of 20 control | 26 of 30, 15 of 20 | a848baf |
| Partition cells (synthesis, without buffers and ties) | 84,000 at most (1.5 x 56,000), 28,000 planned | 67,576 (72,331 with buffers) | r5 |
| Top cells (synthesis, own logic) | 45,000 at most, 15,000 planned | 17,314 (24,412 routed) | t5, t6 |
| Partition outline at 54% | rectangle | 162.76 x 130.14 um core, held since r4 | r4, r5 |
| Partition clk_core setup / hold, routed | 0 | +2.9 ps at SS / +0.5 ps at FF | r5 final reports |
| Partition setup and hold, sign-off | 0, both modes | every path but the PHY window; shift +4.46 ns / +5.1 ps at SS | r5 sign-off |
| Top setup / hold, routed | 0 | clk_core +23.9 ps at SS / two scan inputs -4.6 ps at FF | t6 |
| Partition PHY window | ±20 ps (partition's share of ±25 ps) | setup -48.1 / hold -41.0 ps at SS, -29.6 / -22.2 at TT, -19.7 / -12.7 at FF | r5 sign-off |
| Output multiplexer select before data | > 0 at SS and FF | 119.2 ps at SS, 64.8 ps at FF | r5, `check_outmux.tcl` |
| clk_core skew / insertion | 100 / 600 ps | partition 130 / 266-396 ps (SS, routed, every sink); across the top and all partitions 120.0 / 877.1 ps (SS, flat) | r5; t6, `check-clock-tree` |
| tx_clk skew / insertion | 80 / 350 ps | 63 / 137-200 ps (SS, routed) | r5 |
| Clock-pin slew at TT | 60 ps | 51.2 ps | r5 sign-off |
| Data slew at SS | 320 ps | 6 pins at 321.9 ps | r5 sign-off |
| PHY window, per-port table (flat) | ±25 ps at SS and FF | 0 of 4 ports: offsets -53.1 to +84.8 ps at SS; PHY setup / hold slack at least 582.6 / 693.0 ps | t6 with r5, `check-phy-table` |
| Flat timing across both levels | 0 | clk_core setup -303.9 ps at SS (9 endpoints, line-buffer read data into port 3); PHY window -67.8 / -36.1 ps | t6 with r5, `check-flat-timing` |
| Static IR drop | 1.0% partition, 2.0% top | 0.67% partition (VDD) | r5 sign-off |
| Power, workload run | (none) | 32.7 mW a partition (TT) | r5 sign-off |
| DRC / LVS | clean | partition passes both (16,483 markers in the rules that stock blocks break too, not judged) | r5 sign-off |
| SLVT share | 32% at most | 17.2% partition, flops RVT, tree buffers LVT | r5, `cell_mix.py` |
| Scan chains | 700 flops at most | 23 partition chains, 104 top chains flushed | r3, `make check-scan-flush` |
| Four-state reset simulation | no control output unknown | 42 of 42 outputs known | r3 |
| Utilization, channels | 54% start, 12 um | partition 53.6% at the start, 55.6% routed; channels 10.96 / 10.53 / 10.96 um | r5; r3 |
| Hold buffers at the top | (none) | 3,052 (13,614 on r3) | t6 |

Figures that rest on the rate buffers', FIFOs' or line buffers' timing views are estimates, since
those macros have typical views only and are our own behavioural models. Sign-off's figures for r5
come from three runs with `--only` (runs/r5_port_engine_signoff.rst), which write no record.

## Closed

- Specification in doc/: the plan, *Ports and registers*, *Coding algorithm* with the derivation
  of the largest `rc_model_size` and the release threshold, integration notes and the design
  review table.
- Python reference model with an independent decoder; testbench vectors generated from it.
- Full RTL of both levels behind wrappers for SRAMs, clock gates and synchronizers, with scan ports
  for 23 chains a partition and 104 at the top.
- Self-checking top-level testbench: twelve runs covering every serious review finding; both
  mutant draws meet their bars.
- Constraints for both modes and levels; ORFS synthesis and own Tcl stages for floorplan, power
  grid, placement, scan, clock trees (the top with its own clk_core trunk), routing, fill, GDS and
  views.
- The partition on its current RTL: routed with 0 markers, clk_core and tx_clk met with margin at
  every corner, tx_clk within its skew and insertion targets, DRC, LVS, IR drop, gate-level runs,
  equivalence, crossings and clock checks passing in sign-off.
- The project's own checks beside sign-off (`make checks`), each seen to fail on its case
  (`make check-cases`).

## Open

Each open item stands in signoff/pending with its figure.

- **PHY window.** No pin holds its window (r5: -48.1 ps setup, -41.0 ps hold at SS). The select
  gates now match a pin's rise and fall within 6.1 ps, but data and forwarded clock are one path
  as data and one as a generated clock's source, so sign-off credits nothing they share, and
  their late paths run about 25% longer than the early ones. The stage needs a far shorter path
  from the `tx_clk` pin or gates with a narrow capacitance range (doc/plan.rst, *Output stage and
  forwarded clock*).
- **Port buffers.** Sign-off wants a buffer at every port; the PHY outputs lost theirs so that
  each multiplexer drives its pin. A buffer placed beside each multiplexer is the next step.
- **Top clock tree.** clk_core insertion is 877.1 ps at SS across the top and all partitions
  (600), with 120.0 ps of skew (100), flat on t6. The farthest partition pin is 594 um from the
  west pin, which costs about 500 ps of trunk, and the partition's own tree adds 266 to 396 ps.
  Flat, nine clk_core paths from the line buffers into port 3 miss setup by up to 303.9 ps where
  the two trees meet.
- **Top sign-off.** t6 is routed (0 markers) on the r5 partition's views and has a GDS, but only
  the layout group of its sign-off (placement, macros, grid, routing: pass) and its timing group
  have run; DRC, LVS, power, IR drop and the function and logic groups have not. The timing group
  fails on 62 clock pins over 60 ps of slew at TT, on 28 pins over 320 ps (the reset
  synchronizers' inputs reach 2.6 ns), three spine drivers over their capacitance limit and the
  missing port buffers on the PHY outputs. Through the
  partition's Liberty view the PHY window reads -2,347 ps, because the view carries the
  falling-edge flop's arc that the partition's constraints cut and gives `fwd_clk` a negative
  arc; the flat per-port table is the figure to use. Two scan inputs miss hold by 4.6 ps at FF.
- **Register proof.** Sign-off's proof of the routed netlist against the RTL leaves 384 of 12,859
  registers' next states different (717 on r3); the rest were paired once synthesis stopped
  widening register arrays. The remaining ones have not been read.
- **Slews.** Six select-gate enable pins reach 321.9 ps at SS (320).
- **Record.** Sign-off ran in groups with `--only`, so runs/signoff.csv is not written.
- **Flow stamps.** Each stage's stamp includes the shared stage scripts, so an edit in a
  top-level branch of one marks the partition stale, although nothing at its level changes.
- **Own checks.** The flat checks read the partition's internal exceptions from
  `scripts/flat_partition.sdc`, a copy that must be kept in step by hand. Icarus cannot run the
  RTL, so the four-state reset simulation runs on gate-level netlists.
- **Not done.** The RTL is not frozen. The coding is not checked against the VESA C model, which
  is not on this machine. CI takes longer than its 20-minute aim, and the bench takes 52 s against
  40. Three partition mutants (pe_stream_link.sv:55, pe_code.sv:324 and pe_ingress.sv:108) survive
  with neither a test nor a shown equivalence, two more (pe_ratebuf.sv:181 and :189) show no
  effect at the ports by reading, and the other survivors at both levels were judged equivalent
  by reading the RTL, not by proof.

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
