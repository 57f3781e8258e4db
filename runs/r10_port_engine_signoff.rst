r10 sign-off: port_engine signed off
====================================

The whole sign-off of the routed partition r10 (``signoff run signoff/port_engine.toml -D run=r10
--record -j 5 --out build/flow/signoff/r10/port_engine``, from the tree of 6a25202 with the
partition's pending row for slack taken out) ended **SIGNOFF PASS**: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge at this level. Its
figures are in runs/signoff.csv. A first run from the same tree, started while the pending file
still held the partition's slack row, was stopped after its slack check had failed on that row
alone ("nothing fails under the pending row port_engine:slack: remove the row").

The tool's verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 78 s
  PASS  structure    7 of 7 items passed, 103 s
  PASS  placement    4 of 4 items passed, 103 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  grid         7 of 7 items passed, 136 s
  PASS  crossings    7 of 7 items passed, 222 s
  PASS  lvs          7 of 7 items passed, 499 s
  PASS  equiv        6 of 6 items passed, 698 s
  PASS  macros       7 of 7 items passed, 698 s
  PASS  parasitics   3 of 3 items passed, 1883 s
  PASS  electrical   13 of 13 items passed, 1883 s
  PASS  slack        39 of 39 items passed, 1888 s
  PASS  corners      11 of 11 items passed, 1888 s
  PASS  power        4 of 4 items passed, 2182 s
  PASS  constrained  19 of 19 items passed, 2285 s
  PASS  exceptions   3 of 3 items passed, 2285 s
  PASS  clocks       16 of 16 items passed, 2286 s
  PASS  sdc          21 of 21 items passed, 2286 s
  PASS  coverage     5 of 5 items passed, 2375 s
  PASS  bench        16 of 16 items passed, 2703 s
  PASS  ir           2 of 2 items passed, 2788 s
  PASS  routing      6 of 6 items passed, 3005 s
  PASS  drc          3 of 3 items passed, 3167 s
  PASS  rtl          6 of 6 items passed, 3515 s
  PASS  gatesim      24 of 24 items passed, 3542 s
  PASS  mutants      2 of 2 items passed, 3892 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_port_mpx_per_s=510 bench_workload_start_ns=3100.7 bench_workload_end_ns=18156 synth_cells=73276 die_area_um2=21819 core_area_um2=21181 cell_area_um2=11412 wire_length_um=4.1512e+05 power_mw=35.129 period_ns=1.111 setup_slack_ns=0.000933 hold_slack_ns=0.001037 timed_endpoints=53605 exceptions=18 excepted_endpoints=593 max_delays_ns=11.111 multicycles=-1
  SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================================  ==========================================
Item                                        r10
==========================================  ==========================================
PHY window, setup / hold at SS              +0.9 / +1.0 ps against 23 ps (phy_data[13], phy_data[4])
clk_core setup at SS                        +13.4 ps
Hold, worst at SS                           +28.7 ps (a scan input)
Clock-pin slew at TT                        56.6 ps (60)
Data slew at SS                             309.3 ps (320)
Static IR drop, VDD / VSS                   0.61% / 0.67% (1.0%)
Power, workload run at TT                   35.13 mW
Bench, gate-level runs                      16 of 16, 24 of 24
Mutants                                     both bars pass
==========================================  ==========================================

Left to the project
-------------------

Sign-off names the PHY outputs' multicycle paths (constraints/port_engine.func.sdc, the two
``set_multicycle_path`` lines of the window) as in need of the project's proof or assertion;
the testbench's window assertion covers them (*Design review*). The DRC deck ran on 48 of
the die's 238 windows, and 16,643 markers in 14 rules that stock blocks break too are not judged.
The rate buffers' power and timing rest on their typical-only views.
