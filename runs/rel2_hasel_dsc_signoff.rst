rel2: release 1.1
=================

rel2 is the release run of release 1.1: ``make -j2 signoff RUN=rel2 THREADS=8 SIGNOFF_JOBS=6
CHECK_THREADS=4`` from a clean clone of 65018fd with an empty build folder. The partition and the
top went from synthesis to GDS and views in one folder, the partition's sign-off ran beside the
top's build, then the top's sign-off, the project's checks and the hand-off views. The thread count
was pinned at 8 for every flow stage, and nothing was pulled into the clone and make was not
restarted while it ran. Among the files that the flow and sign-off read, 65018fd differs from
d1's 60e96c9 only in comments of the top's functional constraints and in the copy of the changed
top's locked limits; the other changes are documents and run records.

Times (UTC): the clone was made and the run started at 00:44. Partition synthesis ended at
00:51, placement 01:10, tree stage 01:26, global route 01:41, detailed route 02:30, final stage
02:33, GDS 02:35 and views 02:45; the partition's sign-off ran from 02:45 to 03:52 beside the
top's build. The top's floorplan ended at 02:45, placement 02:56, tree stage 03:05, global route
03:13, detailed route 03:44, ECO rounds 04:13, 04:39 and 04:42 (the third found nothing to
repair), final stage 04:46 and GDS 04:48; the top's sign-off and the project's checks started
at 04:48. make ended at 06:57 with status 0.

Comparison with d1
------------------

With the thread count pinned, rel2 repeated d1 stage by stage. These files have the same MD5
sums in both runs:

=====================================  ==================================
File                                   MD5 (first 8 digits)
=====================================  ==================================
``port_engine/1_synth.v``              5c0d6216 (as rel1)
``port_engine/4_place.odb``            e5c41337 (as rel1)
``port_engine/5_cts.odb``              7ae6eb6c (as rel1)
``port_engine/6_final.odb``            0c191742
``port_engine/6_final.v``              2b920aff
``port_engine/6_final.gds``            567485a8
``port_engine/port_engine_slow.lib``   c79d9422
``hasel_dsc/1_synth.v``                5940d25a
``hasel_dsc/2_floorplan.odb``          f0083a0b
``hasel_dsc/5_cts.odb``                14610889
``hasel_dsc/6_groute.odb``             eb46436f
``hasel_dsc/7_droute.odb``             c4419304
``hasel_dsc/6_final.odb``              f005915f
``hasel_dsc/6_final.v``                37e86d8d
``hasel_dsc/6_final.gds``              40c07ae9
=====================================  ==================================

The extracted ``6_final.spef`` files differ only in their ``*DATE`` line. The top's ECO rounds
printed d1's lines, among them one chain buffer each in front of ``clk_core_root_g0`` and
``g1`` and ``net6370`` split 196 um from its driver. The top's sign-off and the project's checks
give d1's figures (below).

.. image:: rel2_hasel_dsc_route.png

The picture shows the routed top of rel2: the west leg with the line buffers, the notch in the
north-east, the four partitions and, under each, the band with its output stage.
``runs/rel2_port_engine_route.png`` shows the routed partition.

Sign-off
--------

The partition's run (``signoff run signoff/port_engine.toml -j 6 -D run=rel2 --record --out
build/flow/signoff/rel2/port_engine``), 02:45 to 03:52::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 61 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  placement    4 of 4 items passed, 80 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  crossings    7 of 7 items passed, 147 s
  PASS  lvs          7 of 7 items passed, 355 s
  PASS  macros       7 of 7 items passed, 771 s
  PASS  equiv        6 of 6 items passed, 984 s
  PASS  parasitics   3 of 3 items passed, 1075 s
  PASS  electrical   13 of 13 items passed, 1075 s
  PASS  slack        39 of 39 items passed, 1079 s
  PASS  corners      11 of 11 items passed, 1079 s
  PASS  coverage     5 of 5 items passed, 1634 s
  PASS  exceptions   3 of 3 items passed, 2338 s
  PASS  constrained  19 of 19 items passed, 2339 s
  PASS  clocks       16 of 16 items passed, 2340 s
  PASS  sdc          21 of 21 items passed, 2340 s
  PASS  bench        16 of 16 items passed, 2362 s
  PASS  routing      6 of 6 items passed, 2933 s
  PASS  drc          3 of 3 items passed, 3240 s
  PASS  power        4 of 4 items passed, 3371 s
  PASS  gatesim      24 of 24 items passed, 3468 s
  PASS  ir           2 of 2 items passed, 3644 s
  PASS  mutants      2 of 2 items passed, 3849 s
  PASS  rtl          7 of 7 items passed, 4031 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run (``signoff run signoff/hasel_dsc.toml -j 6 -D run=rel2 --record --out
build/flow/signoff/rel2/hasel_dsc``), 04:48 to 06:57, beside the project's checks::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  design       14 of 14 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 62 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        21 of 21 items passed, 994 s
  PASS  crossings    10 of 10 items passed, 1064 s
  PASS  coverage     11 of 11 items passed, 1530 s
  PASS  grid         7 of 7 items passed, 1569 s
  PASS  lvs          7 of 7 items passed, 1771 s
  PASS  placement    4 of 4 items passed, 1904 s
  PASS  parasitics   3 of 3 items passed, 2020 s
  PASS  electrical   13 of 13 items passed, 2021 s
  PASS  slack        39 of 39 items passed, 2022 s
  PASS  corners      11 of 11 items passed, 2022 s
  PASS  power        9 of 9 items passed, 2065 s
  PASS  clocks       43 of 43 items passed, 2462 s
  PASS  constrained  19 of 19 items passed, 2462 s
  PASS  exceptions   3 of 3 items passed, 2462 s
  PASS  sdc          26 of 26 items passed, 2463 s
  PASS  gatesim      24 of 24 items passed, 2525 s
  PASS  macros       15 of 15 items passed, 2656 s
  PASS  ir           2 of 2 items passed, 2824 s
  PASS  routing      6 of 6 items passed, 3396 s
  PASS  rtl          7 of 7 items passed, 3602 s
  PASS  mutants      2 of 2 items passed, 4158 s
  PASS  drc          3 of 3 items passed, 7679 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hasel_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels end **SIGNOFF PASS**, and ``make -j2 signoff`` ended with status 0 at 06:57, 6 h 13 min after it started (d1's sign-off of the top took 2 h 3 min; here its DRC item took 7,679 s against d1's
7,266 s, with the machine shared). The top's levels item passes on the partition's rel2 run,
and electrical on every pin in both modes at SS, TT and FF. The PHY window is the worst setup and
hold of the function mode at the top, through the partitions' views: +1.464 ps of setup and
+5.607 ps of hold at SS, +3.8 / +9.8 ps at TT, +6.1 / +11.7 ps at FF. Every figure of both
reports that was compared (the figures, the coverage, mutant, IR, power and clock-slew items) is
d1's, but the RTL
bench's wall time, 34.8 s at the partition and 37.4 s at the top (d1: 33.5 and 27.1 s), on a
machine shared with other work. The run wrote runs/signoff.csv again, and its content is d1's.

The project's checks
--------------------

``make checks`` as part of ``make signoff``, 04:48 to 05:43, beside the top's sign-off::

  check_area: PASS, port_engine utilization 55.8% (74929 cells)
  check_area: PASS, hasel_dsc utilization 10.7% (25012 cells), channels 10.90, 10.90, 10.47 um (at most 12.0)
  cell_mix: PASS, SLVT 17.5% of 74929 cells (at most 32%)
  cell_mix: PASS, SLVT 16.5% of 25012 cells (at most 32%)
  flat_timing: PASS, slow setup WNS 1.5 ps, hold WNS 5.6 ps over 12 groups, 0 unannotated drivers
  phy_table: PASS, slow 4 of 4 ports pass, offsets -30.9 to 35.0 ps, worst PHY setup 654.9 ps, hold 679.0 ps
  clock_tree: PASS, slow clk_core skew 63.2 ps, insertion 515.2 ps; tx_clk worst skew 53.9 ps, insertion 206.8 ps
  flat_timing: PASS, fast setup WNS 6.1 ps, hold WNS 4.6 ps over 12 groups, 0 unannotated drivers
  phy_table: PASS, fast 4 of 4 ports pass, offsets -14.8 to 20.4 ps, worst PHY setup 655.6 ps, hold 710.2 ps
  reset_x: PASS, 42 of 42 outputs known after reset
  scan_flush: PASS, port_engine 23 of 23 chains shift clean, longest 568 flops (at most 700), 0 scan flops on no chain
  scan_flush: PASS, hasel_dsc 104 of 104 chains shift clean, longest 568 flops (at most 700), 0 scan flops on no chain
  exceptions_hold: PASS (hasel_dsc, slow)
  exceptions_hold: PASS (hasel_dsc, slow)
  exceptions_hold: PASS (hasel_dsc, fast)
  exceptions_hold: PASS (hasel_dsc, fast)

Apart from the file names in their headers, the flat timing, PHY table and clock-tree reports
are d1's byte for byte. The four transmit chains hold 443 flops each (the partition's 425 and
the band's 18), the partition's ``clk_core`` chains 556 to 568, the top's 424 to 427, 108
(``clk_pix``) and 556 and 557 (``pclk``). Flat at SS with the 5% derate, the band's flops are
reached at 152.8 to 154.9 ps (late) and 133.1 to 134.8 ps (early) over the four ports.

On rel2's build, after the run's own checks and with the release commit's scripts (the per-port
PHY table now gives the offsets as the window check times them):

``make -j3 check-phy-table check-insertion trial-forwarded RUN=rel2 CHECK_THREADS=2`` (2149 s)
and ``make check-cases`` (119 s)::

  phy_table: PASS, slow 4 of 4 ports pass, offsets as timed -19.4 to 23.5 ps (window 25), without credit -30.9 to 35.0 ps, worst PHY setup 654.9 ps, hold 679.0 ps
  insertion: slow, minimum/mean/maximum ps: clk_core 430.5/449.5/490.6, clk_pix 380.8/395.0/417.0, pclk 252.1/274.3/290.5, tx_clk0 145.6/160.6/196.6, ..., fwd_clk0 226.2/242.0, ...
  phy_table: PASS, fast 4 of 4 ports pass, offsets as timed -13.3 to 18.9 ps (window 25), without credit -14.8 to 20.4 ps, worst PHY setup 655.6 ps, hold 710.2 ps
  insertion: typical, minimum/mean/maximum ps: clk_core 344.8/365.9/400.2, clk_pix 282.6/292.4/312.0, pclk 183.2/197.2/211.6, tx_clk0 100.9/117.2/148.5, ..., fwd_clk0 157.8/163.9, ...
  insertion: fast, minimum/mean/maximum ps: clk_core 296.5/322.2/352.9, clk_pix 224.1/235.9/252.7, pclk 144.9/153.9/167.3, tx_clk0 75.8/93.4/122.1, ..., fwd_clk0 119.8/121.3, ...
  check-cases: the good stand-in passes (flat timing, PHY table, clock tree); 12 cases fail as they should

The per-port PHY table's offsets as the window check times them: every pin's credit for the
common clock path is 19.5 ps at SS and 9.5 ps at FF. The insertion and forwarded-clock tables of
the integration notes are these figures, which are d1's.

``make check-floorplan-top``'s check (``scripts/check_floorplan.tcl`` on the top's tree stage, run
by its recipe while the top was being routed, 41 s) passed 43 of 43 items, among them each
band's leaf (18 flops on one net of 19.97 to 20.08 um) and 104 complete chains. ``make
check-window`` in the clone, beside the run (1066 s on 3 jobs), passed: the design 12 of 12
runs, and each of the two delayed-pin cases fails 12 of 12 on the window check.

The forwarded clock's margin
----------------------------

The design review's remark B7 asks 2 ps a side of the window at SS and FF; rel2 keeps +1.5 ps of
setup at SS (port 3). Each port's window slack at SS adds up to 7.3 to 8.1 ps, so the forwarded
edge would need to move about 2 ps later to leave more than 2 ps a side. ``make trial-forwarded
RUN=rel2`` swaps cells on the forwarded clock's path in a flat session on the routed databases,
traces the generated clocks again and reads each port's window; the layout itself is not changed:

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Forwarded-clock path
     - SS setup / hold (ps), ports 0 to 3
     - FF setup / hold (ps), worst
   * - as built (INVx2, BUFx4f port buffer)
     - +1.83 / +5.61, +2.17 / +5.67, +2.12 / +5.98, +1.46 / +5.80
     - +6.10 / +11.69
   * - chain inverter INVx1
     - +3.69 / +2.88, +4.04 / +2.93, +3.99 / +3.24, +3.39 / +2.99
     - +7.33 / +10.01
   * - port buffer BUFx3
     - +2.03 / +6.09, +2.35 / +6.16, +2.30 / +6.48, +1.64 / +6.30
     - +6.03 / +12.13
   * - port buffer BUFx2
     - +7.49 / +0.31, +7.82 / +0.39, +7.77 / +0.70, +7.11 / +0.51
     - +8.83 / +9.13

The as-built row repeats the reading after the swaps were undone, so the session's swaps left
nothing behind.

INVx1 as the band's chain inverter would leave at least 2.9 ps a side at both corners, and a BUFx2
port buffer would overshoot. c2's session trial had read only 0.4 ps for INVx1, most likely from a
stale source latency of the generated clocks. The swap is not in release 1.1: this run had started
on 65018fd before the trial, and the cell change needs its own routed run, with the router's new
pin access, and sign-off.

What was not checked or stays open
----------------------------------

* B7's 2 ps a side: rel2 keeps +1.5 ps of setup at SS (above). The partition's own forwarded-clock
  chain and port buffer still drive an open pin, and its own 23 ps window check still times pins
  that the band samples again (*Integration notes*, PHY interface).
* ``make check-floorplan-top`` was run as its recipe, not through make, because make could not
  be started in the clone while the run's own make was working there.
* ``.ci/run`` ran on debb3af, whose files the release commit changes only in doc/, runs/ and the
  README, from a clean clone with an empty home folder and ``CI_CORES=5`` beside the run: 10 of
  10 steps passed in 1698 s. It was not run again on the release commit itself.
* A build with ``ECO=0`` was not run.
