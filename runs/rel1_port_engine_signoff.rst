rel1 sign-off: port_engine signed off in the release run
=========================================================

rel1 is the release run: ``make -j2 signoff RUN=rel1 THREADS=8 SIGNOFF_JOBS=6 CHECK_THREADS=4``
from a clean clone of fb54e33 with an empty build folder, started at 15:32. The partition was
built from synthesis to GDS and views in 1 h 48 min (GDS and views included), and its whole
sign-off (``signoff run signoff/port_engine.toml -j 6 -D run=rel1 --record --out
build/flow/signoff/rel1/port_engine``) ran beside the top's build and ended **SIGNOFF PASS**
after 3,562 s: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge at this level. Its figures are in runs/signoff.csv.

The partition's stage inputs are those of r10 (RTL and flow of 478a6a7), and with the thread count
pinned at 8 the build repeated r10: the synthesized netlist and the routed netlist have the same
MD5 sums as r10's (5c0d6216... and 2b920aff...), and every figure below equals r10's. Its GDS,
streamed with one fixed date since fb54e33, has SHA-256 b8dd51e3...; r10's GDS, given the same
date, has the same digest.

The tool's verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 78 s
  PASS  placement    4 of 4 items passed, 79 s
  PASS  structure    7 of 7 items passed, 91 s
  PASS  design       14 of 14 items passed, 92 s
  PASS  grid         7 of 7 items passed, 114 s
  PASS  equiv        6 of 6 items passed, 273 s
  PASS  lvs          7 of 7 items passed, 438 s
  PASS  crossings    7 of 7 items passed, 484 s
  PASS  macros       7 of 7 items passed, 833 s
  PASS  electrical   13 of 13 items passed, 1039 s
  PASS  parasitics   3 of 3 items passed, 1042 s
  PASS  slack        39 of 39 items passed, 1047 s
  PASS  corners      11 of 11 items passed, 1047 s
  PASS  coverage     5 of 5 items passed, 2067 s
  PASS  bench        16 of 16 items passed, 2091 s
  PASS  power        4 of 4 items passed, 2369 s
  PASS  exceptions   3 of 3 items passed, 2410 s
  PASS  constrained  19 of 19 items passed, 2412 s
  PASS  clocks       16 of 16 items passed, 2412 s
  PASS  sdc          21 of 21 items passed, 2412 s
  PASS  routing      6 of 6 items passed, 2873 s
  PASS  drc          3 of 3 items passed, 2898 s
  PASS  ir           2 of 2 items passed, 2987 s
  PASS  gatesim      24 of 24 items passed, 3089 s
  PASS  mutants      2 of 2 items passed, 3411 s
  PASS  rtl          7 of 7 items passed, 3562 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================================  =============================================================================
Item                                        rel1
==========================================  =============================================================================
Worst setup / hold at SS, func              +0.9 / +1.0 ps, the PHY window against 23 ps
Worst setup / hold at FF, func              +5.6 / +4.6 ps
Shift mode, hold at SS / FF                 +28.7 / +4.6 ps
Clock-pin slew at TT                        56.6 ps (60)
clk_core skew, latency (own registers)      47.5 ps, 219.4 ps (SS)
Static IR drop, worst rail                  0.67% (4.67 mV; 1.0%)
Power, workload run at TT                   35.13 mW (macros 11.29 mW)
Cells, synthesis / placed                   73,276 / 74,929
Utilization (cells over core)               56.9%
Bench, gate-level runs                      16 of 16, 24 of 24
Coverage, lines / branches                  99.4% / 99.1%
Mutants, all / control                      93.3% / 80.0%
DRC                                         0 markers judged (16,643 in 14 rules that stock blocks break too, not judged)
==========================================  =============================================================================

Left to the project
-------------------

As on r10: the PHY outputs' multicycle paths are covered by the testbench's window assertion
(*Design review*); the rate buffers' power and timing rest on their typical-only views; the
DRC markers in the rules that stock blocks break are not judged.
