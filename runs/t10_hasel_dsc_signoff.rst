t10 sign-off: the top on r10
============================

The whole sign-off of the top t10 (``signoff run signoff/hasel_dsc.toml -D run=r10 --record -j 8
--out build/flow/signoff/r10/hasel_dsc``, from the tree of 6a25202 with the top's pending rows
for electrical and levels taken out) ended **SIGNOFF FAIL**: 27 checks passed, levels failed and
slack is open. Its figures are in runs/signoff.csv.

The tool's verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 52 s
  PASS  equiv        6 of 6 items passed, 65 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  design       14 of 14 items passed, 71 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        21 of 21 items passed, 923 s
  PASS  crossings    10 of 10 items passed, 979 s
  PASS  gatesim      24 of 24 items passed, 1020 s
  PASS  coverage     11 of 11 items passed, 1086 s
  PASS  placement    4 of 4 items passed, 1105 s
  PASS  grid         7 of 7 items passed, 1320 s
  PASS  lvs          7 of 7 items passed, 1578 s
  PASS  power        9 of 9 items passed, 1626 s
  PASS  parasitics   3 of 3 items passed, 1650 s
  PASS  electrical   13 of 13 items passed, 1651 s
  OPEN  slack        34 of 39 items passed, 1652 s
  PASS  corners      11 of 11 items passed, 1652 s
  PASS  mutants      2 of 2 items passed, 1827 s
  PASS  constrained  19 of 19 items passed, 2049 s
  PASS  clocks       19 of 19 items passed, 2049 s
  PASS  sdc          26 of 26 items passed, 2049 s
  PASS  exceptions   3 of 3 items passed, 2049 s
  PASS  macros       15 of 15 items passed, 2091 s
  PASS  ir           2 of 2 items passed, 2113 s
  PASS  rtl          7 of 7 items passed, 2287 s
  PASS  routing      6 of 6 items passed, 2532 s
  PASS  drc          3 of 3 items passed, 5333 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_port_mpx_per_s=510 bench_workload_start_ns=3100.7 bench_workload_end_ns=18156 synth_cells=17186 die_area_um2=1.944e+05 core_area_um2=1.9021e+05 cell_area_um2=4084.3 wire_length_um=4.7
  SIGNOFF FAIL hasel_dsc (not signed off): 27 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

What failed
-----------

* levels: "port_engine: no run of its own has judged this GDS". The partition's whole run
  (r10, SIGNOFF PASS) judged the partition's GDS with SHA-256 07bfa32b...; the top's build was
  made from a second checkout, whose ``flow/gds.py`` was newer than that GDS, so make streamed the
  partition's GDS again before the top's (13:28, after the partition's run had read it at 12:12),
  and the stream carries its time (bc38bdfa...). ``report`` under the partition's ``[[macro]]``
  now points at the partition's run beside the top's; a levels-only run with it still fails on
  the digest. The top's power (72.3 mW) counts the partitions by their views only until this
  passes.
* slack (open): the 72 PHY pins through the partition's Liberty view, -9.8 / -11.1 ps at SS,
  -4.8 / -2.9 ps at TT and -1.2 ps of setup at FF. The view gives data and forwarded clock
  separate arcs from ``tx_clk``, so the common tree that the partition's own check credits
  (about 23 ps at SS) is lost; flat across both levels every pin passes (t10_hasel_dsc_route).
  Every other setup, hold, recovery and pulse-width check passes in both modes.

Figures
-------

==========================================  ==========================================
Item                                        t10
==========================================  ==========================================
Data slew at SS                             282.6 ps (320); t7d had 2 pins at 359.9 and 339.6 ps
Clock-pin slew at TT                        58.2 ps (60)
Static IR drop at the top, VDD / VSS        0.89% / 0.91% (2.0%)
DRC, LVS                                    pass (the deck on 392 of 1,960 windows)
Bench, gate-level runs                      pass; 24 of 24
==========================================  ==========================================
