rel1 sign-off: the top in the release run
=========================================

The release run rel1 (``make -j2 signoff RUN=rel1`` from a clean clone of fb54e33 with an empty
build folder) built the top with make's default ECO rounds in 2 h 08 min and started its whole
sign-off at 19:30. That run was still in its DRC item (343 of 392 windows) when every job on the
machine was stopped at about 21:30. The top's sign-off was then run
again, alone and unchanged, on the same build folder and commit (``signoff run
signoff/hasel_dsc.toml -j 10 -D run=rel1 --record --out build/flow/signoff/rel1/hasel_dsc``,
21:39 to 22:54). It ended **SIGNOFF OPEN**: 28 checks passed, and slack is open on the one item
that stands in the project's pending list. The top's build repeated t10 (the synthesized and
routed netlists have t10's MD5 sums, 0a45e2f9... and a2f147fe...).

The tool's verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 50 s
  PASS  structure    7 of 7 items passed, 56 s
  PASS  design       14 of 14 items passed, 56 s
  PASS  equiv        6 of 6 items passed, 59 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    10 of 10 items passed, 358 s
  PASS  bench        21 of 21 items passed, 775 s
  PASS  coverage     11 of 11 items passed, 876 s
  PASS  gatesim      24 of 24 items passed, 891 s
  PASS  placement    4 of 4 items passed, 893 s
  PASS  parasitics   3 of 3 items passed, 1153 s
  PASS  electrical   13 of 13 items passed, 1154 s
  OPEN  slack        34 of 39 items passed, 1158 s
  PASS  corners      11 of 11 items passed, 1164 s
  PASS  power        9 of 9 items passed, 1260 s
  PASS  grid         7 of 7 items passed, 1385 s
  PASS  lvs          7 of 7 items passed, 1496 s
  PASS  constrained  19 of 19 items passed, 1637 s
  PASS  clocks       19 of 19 items passed, 1637 s
  PASS  exceptions   3 of 3 items passed, 1638 s
  PASS  sdc          26 of 26 items passed, 1639 s
  PASS  macros       15 of 15 items passed, 1902 s
  PASS  rtl          7 of 7 items passed, 1955 s
  PASS  ir           2 of 2 items passed, 2296 s
  PASS  mutants      2 of 2 items passed, 2306 s
  PASS  routing      6 of 6 items passed, 2647 s
  PASS  drc          3 of 3 items passed, 4313 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN hasel_dsc (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Open: slack on the 72 PHY pins through the partition's Liberty view, -9.8 ps of setup and -11.1 ps
of hold at SS (u_port2/phy_data[13], u_port1/phy_data[4]), -4.8 / -2.9 ps at TT and -1.2 ps of
setup at FF, as on t10. Every other setup, hold, recovery and pulse-width item passes, in both
modes. The cause, in the view's own figures, is in the plan (*Output stage and forwarded clock*,
*Through the partition's view*): each of the two arcs from ``tx_clk`` is about 223 ps long at SS
and carries the partition's tree up to the stage's leaf, and the top's 5% derates on them take
22.4 ps of the window, which the partition's own check gives back as common path. Flat across
both levels every pin holds the window (the project's checks below).

Figures
-------

==========================================  ====================================================
Item                                        rel1, top
==========================================  ====================================================
Worst setup / hold at SS, func              -9.8 / -11.1 ps (PHY pins through the view)
Worst setup / hold at TT, func              -4.8 / -2.9 ps (the same pins)
Worst setup / hold at FF, func              -1.2 / +1.1 ps
Shift mode, hold at SS / TT / FF            +21.6 / +16.9 / +2.3 ps
Clock-pin slew at TT                        58.2 ps (60)
clk_core skew, latency (top's registers)    54.8 ps, 419.5 ps (SS)
Static IR drop, VDD / VSS                   1.11% (7.74 mV) / 1.06% (7.39 mV), 2.0% each
Power, workload run at TT                   212.82 mW, each partition at its own run's 35.13 mW
Top's own cells, power                      8.73 mW (clock 3.53, flops 2.60, gates 2.61)
Top's 12 memories, power                    63.57 mW (typical views only)
Cells, synthesis / placed                   17,186 / 24,387 (the top's own)
Cells, both levels                          290,331
Die                                         696.33 x 279.18 um, 194,401 um2 bounding box
Bench on the RTL                            12 runs in 24.2 s
Coverage, lines / branches                  99.5% / 99.2%
Mutants, all / control                      90.0% / 100.0% (27 of 30, 20 of 20)
DRC                                         0 markers judged on 392 of 1,960 windows
                                            (138,557 in 18 rules that stock blocks break too, not judged)
Levels                                      passes: the partitions' GDS has the digest of the
                                            partition's SIGNOFF PASS run
==========================================  ====================================================

The three surviving mutants of the top's draw (pe_ingress.sv:136, pe_stream_ptr_sync.sv:47,
cfg_bcast.sv:47) are those of t10, each argued in the design review (*Surviving mutants*).

The project's checks on the same build (``make checks``, run by ``make signoff``) all passed:
flat timing at SS (+2.1 / +1.1 ps, the PHY window) and FF (+6.4 / +2.3 ps), the per-port PHY
table at SS and FF (72 of 72 pins), clk_core 85.7 ps skew and 513.1 ps insertion, tx_clk 51.1 /
205.0 ps, area and channels (10.90 / 10.90 / 10.47 um), SLVT 17.5% / 16.3%, reset-x 42 of 42,
scan flush 23 + 104 chains, and the hold cuts at SS and FF.

The views of both levels were written by ``make signoff`` with the abstract script of fb54e33,
and written again from the same databases by ``make views RUN=rel1`` at the release commit, whose
script fits the top's obstructions to its outline (*Integration notes*, Views).
