r6: the port engine with port buffers on the PHY pins, from a clean clone
=========================================================================

r6 takes the partition's RTL of 507ed89 through the whole flow with ``make -j2 THREADS=8 all`` in
a fresh clone of 162c49b, so every stage ran from committed files with an empty ``build/``. The
views were written with the flow of cf15091 (constraints/port_engine.views.sdc). Placement took
about 30 minutes, the tree 30, global route 42 and detailed route 45, on a machine shared with
the top's sign-off. The whole sign-off run followed with ``--record``
(``signoff run signoff/port_engine.toml -D run=r6 -j 6 --record``, 60 minutes).

.. image:: r6_port_engine_route.png

What changed against r5
-----------------------

* Each PHY pin has its own port buffer (BUFx4f), placed by script in the row at the pin, with the
  multiplexer, the AND and the NAND select gates in the three rows above it. Sign-off's
  port-buffer check passes.
* A buffer beside the select driver drives the 36 select-gate enable pins from the test-mode
  inverter (r5: 6 of them at 321.9 ps).
* The views are written with the output stage's cut arcs disabled and the data pins' select held
  to its rising edge, and the forwarded clock's tables that no path produces are removed. Through
  r5's old views the top read -2,347 ps on the PHY pins; through views written this way from r5,
  -12.7 ps.

==========================================  =================  =================
Figure (SS unless noted)                    r5                 r6
==========================================  =================  =================
Routed cells                                76,036             76,611
clk_core setup / hold, routed (reports)     +2.9 / +0.5 ps     +12.6 / +0.7 ps
clk_core insertion / skew (tree report)     266-396 / 130 ps   268-399 / 131 ps
tx_clk insertion / skew                     137-200 / 63 ps    136-184 / 48 ps
Output stage select arrivals (tree)         75.6-79.6 ps       78.9-81.3 ps
PHY window, setup / hold (sign-off)         -48.1 / -41.0 ps   -46.9 / -43.6 ps
PHY window at FF (sign-off)                 -19.7 / -12.7 ps   -17.9 / -15.1 ps
Clock-pin slew at TT (sign-off)             51.2 ps            50.3 ps
Pins over 320 ps of slew (sign-off)         6 and 19 ports     7 (test_mode net)
Power, workload run (TT)                    32.7 mW            32.7 mW
Static IR drop, VDD                         0.67%              0.64%
==========================================  =================  =================

Sign-off, whole run
-------------------

23 checks pass: lock, design, bench (16 of 16, 44 s), coverage, mutants (26 of 30 and 15 of 20
control), gatesim (24 of 24), size, equiv, structure, crossings, placement, macros, grid, power,
ir, drc, lvs, corners, parasitics, clocks, sdc, constrained and exceptions. ::

    OPEN  electrical   9 of 13 items passed
    OPEN  slack        33 of 39 items passed
    FAIL  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net670 and u_stream/pad_ready[0] at 44.343 16.803 um
    OPEN  rtl          5 of 6 items passed
    FAIL  record       0 of 1 items passed
    SIGNOFF FAIL port_engine (not signed off): 23 passed; failed: routing, record; open: rtl, slack, electrical

The record check failed only because the pending row for the missing record was still listed;
the run wrote its 17 figures to runs/signoff.csv and the row is gone. The slew misses are all on
the test_mode input net: functional timing holds it constant, so neither port buffering nor
repair touches it, and the new enable driver added a load to it. The routing marker is one
corner-spacing fault on M3 that the router's own check does not report.

What failed or was not checked
------------------------------

The PHY window still misses at every corner (see the output stage section of the plan). The
register proof leaves the same 384 registers as r5, now read in full (signoff/pending). No ECO
was run for the routing marker or the test_mode slews. The flat checks were not run on r6, since
no top has been routed on its views yet.
