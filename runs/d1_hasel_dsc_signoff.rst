d1: both levels from a clean clone, signed off
==============================================

d1 is ``make -j2 signoff RUN=d1 THREADS=8 SIGNOFF_JOBS=6 CHECK_THREADS=4`` from a clean clone with
an empty build folder: the partition and the top from synthesis to GDS and views in one folder,
the partition's sign-off beside the top's build, then the top's sign-off, the project's checks and
the hand-off views. The thread count was pinned at 8 for every flow stage.

How the run was made
--------------------

The clone was made from 392a3e4 at 14:05, and four commits were pulled into it (fast-forward)
while it ran, each before any stage that reads the files it changed:

* 8887998 (tree stage: the test-mode link repeater gets its supplies), at 14:20, while the
  partition was being placed; the top's tree stage began at 16:20.
* b83d27c (ECO rounds: the clock groups balanced on the routed parasitics; the Makefile lists
  the files that the ECO stage now sources). make reads its rules when it starts, so the make was
  stopped at 14:37, 20 s after the partition's ``4_place.odb`` was written and before its tree
  stage had written anything, and started again with the same command; the partition's tree
  stage then ran from the start.
* 4f0dbfb and 60e96c9 (ECO rounds: the chain buffers by ``insert_buffer``; chains found by walking
  up from the root), at 15:05 and 15:33; the top's first ECO round began at 17:04.

So every stage ran once, from the files of 60e96c9, and no stage's script changed while it ran.
After the run every stage stamp was checked against the files of 60e96c9 (``md5sum -c`` on each
``*.md5`` of the folder): all match.

With the thread count pinned the partition repeated rel1 (and so r10): its synthesized netlist,
placed and tree-stage databases have the same MD5 sums as rel1's (``1_synth.v`` 5c0d6216...,
``4_place.odb`` e5c41337..., ``5_cts.odb`` 7ae6eb6c...), and its sign-off figures in
runs/signoff.csv are rel1's to the last digit. The top's synthesized netlist is c1's
(5940d25a...), and its tree stage gave c1's figures; from the routed layout on, its ECO rounds
made the same decisions as c2's (run record c2).

Times: partition synthesis 14:05 to 14:12, placement to 14:35 (then the restart), tree stage
14:55, global route 15:11, detailed route 15:56, final stage and GDS 16:00, views 16:09; the
top's floorplan 16:10, placement 16:20, tree stage 16:29, global route 16:36, detailed route
17:04, ECO rounds 17:30, 17:55 and 17:58 (the third found nothing to repair), final stage 18:03,
GDS 18:05. The partition's sign-off ran 16:09 to 17:11, the project's checks 18:05 to 18:49 and
the top's sign-off from 18:05.

The top's ECO rounds
--------------------

The flow's lines::

  eco: clk_core_root_g0 with 0 chain buffers, mean 435.7 ps, target 464.7 ps, 1 to add
  eco: clk_core_root_g1 with 0 chain buffers, mean 428.4 ps, target 464.7 ps, 1 to add
  eco: clk_core_root_g2 with 1 chain buffers, mean 469.6 ps, target 464.7 ps, 0 to add
  eco: clk_core_root_g3 with 2 chain buffers, mean 482.7 ps, target 464.7 ps, 0 to add
  eco: input has worst hold 0.7 ps, 10 slew and 0 capacitance misses, 2 clock groups to pad
  eco: net6370 split at (4.4, 136.8) um, 196 um from its driver
  eco: input has worst hold 5.0 ps, 3 slew and 0 capacitance misses, 0 clock groups to pad   (round 2)
  eco: input has worst hold 5.5 ps, 0 slew and 0 capacitance misses, 0 clock groups to pad   (round 3)
  eco: nothing to repair, input passed on as build/flow/d1/hasel_dsc/7_eco3.odb

No held cell was left without supplies: the tree stage now joins the test-mode link
repeater's, and the rounds' own joining step found nothing to join.

.. image:: d1_hasel_dsc_route.png

The picture shows the routed top of d1: the west leg with the line buffers, the notch (the
chip's place for the display engine's output formatter) in the north-east, the four partitions
and, under each, the band with its output stage. ``runs/d1_port_engine_route.png`` shows the
routed partition.

Sign-off
--------

The partition's run (``signoff run signoff/port_engine.toml -j 6 -D run=d1 --record --out
build/flow/signoff/d1/port_engine``), 16:09 to 17:11::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 76 s
  PASS  placement    4 of 4 items passed, 90 s
  PASS  design       14 of 14 items passed, 108 s
  PASS  grid         7 of 7 items passed, 120 s
  PASS  crossings    7 of 7 items passed, 164 s
  PASS  lvs          7 of 7 items passed, 439 s
  PASS  equiv        6 of 6 items passed, 742 s
  PASS  parasitics   3 of 3 items passed, 962 s
  PASS  electrical   13 of 13 items passed, 962 s
  PASS  slack        39 of 39 items passed, 967 s
  PASS  corners      11 of 11 items passed, 967 s
  PASS  macros       7 of 7 items passed, 1407 s
  PASS  exceptions   3 of 3 items passed, 1484 s
  PASS  clocks       16 of 16 items passed, 1484 s
  PASS  constrained  19 of 19 items passed, 1484 s
  PASS  sdc          21 of 21 items passed, 1484 s
  PASS  bench        16 of 16 items passed, 2271 s
  PASS  routing      6 of 6 items passed, 2414 s
  PASS  coverage     5 of 5 items passed, 2681 s
  PASS  power        4 of 4 items passed, 2717 s
  PASS  ir           2 of 2 items passed, 3170 s
  PASS  drc          3 of 3 items passed, 3181 s
  PASS  gatesim      24 of 24 items passed, 3227 s
  PASS  mutants      2 of 2 items passed, 3551 s
  PASS  rtl          7 of 7 items passed, 3696 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run (``signoff run signoff/hasel_dsc.toml -j 6 -D run=d1 --record --out
build/flow/signoff/d1/hasel_dsc``), 18:05 to 20:08, beside the project's checks::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 46 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 57 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    10 of 10 items passed, 173 s
  PASS  coverage     11 of 11 items passed, 1175 s
  PASS  bench        21 of 21 items passed, 1300 s
  PASS  lvs          7 of 7 items passed, 1441 s
  PASS  placement    4 of 4 items passed, 1708 s
  PASS  electrical   13 of 13 items passed, 1719 s
  PASS  parasitics   3 of 3 items passed, 1722 s
  PASS  slack        39 of 39 items passed, 1723 s
  PASS  corners      11 of 11 items passed, 1724 s
  PASS  gatesim      24 of 24 items passed, 1795 s
  PASS  power        9 of 9 items passed, 1875 s
  PASS  grid         7 of 7 items passed, 1919 s
  PASS  constrained  19 of 19 items passed, 2214 s
  PASS  clocks       43 of 43 items passed, 2214 s
  PASS  exceptions   3 of 3 items passed, 2215 s
  PASS  sdc          26 of 26 items passed, 2216 s
  PASS  macros       15 of 15 items passed, 2496 s
  PASS  ir           2 of 2 items passed, 2554 s
  PASS  routing      6 of 6 items passed, 3290 s
  PASS  rtl          7 of 7 items passed, 3464 s
  PASS  mutants      2 of 2 items passed, 3748 s
  PASS  drc          3 of 3 items passed, 7266 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hasel_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels end **SIGNOFF PASS**, and ``make -j2 signoff`` ended with status 0. The top's levels
item passes on the partition's d1 run, and electrical on every pin in both modes at SS, TT and FF.
The PHY window is the worst setup and hold of the function mode at the top, through the
partitions' views: +1.464 ps of setup (``phy3_data[3]``) and +5.607 ps of hold (``phy0_data[8]``)
at SS, +3.8 / +9.8 ps at TT, +6.1 / +11.7 ps at FF (as c1). Elsewhere the worst hold is +13.4 ps
at SS and +5.5 ps at FF (``u_apb_regs/snapshot_set[344]/SI``, c1: +5.6 ps), and the worst
``clk_core`` setup +160.6 ps at SS. Block power 212.951 mW (c1: 212.946 mW), wirelength
443,378 um (c1: 443,368 um), cell area 4,145.76 um2 (c1: 4,149.29 um2); runs/signoff.csv
holds d1's figures.

The project's checks
--------------------

``make checks`` as part of ``make signoff``, then ``make RUN=d1 check-cases`` and ``make RUN=d1
check-insertion``::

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
  exceptions_hold: PASS (hasel_dsc, slow)     (function and shift modes)
  exceptions_hold: PASS (hasel_dsc, fast)     (function and shift modes)
  check-cases: the good stand-in passes (flat timing, PHY table, clock tree); 12 cases fail as they should

Flat at SS the ``clk_core`` tree spans 452.0 to 515.2 ps of late latency over all 53,943
flops (the top's 3,887 at 452.3 to 505.7 ps); the earliest sink is in partition 1 and the latest
in partition 2.

``make RUN=d1 check-insertion`` (nominal, no derate; one session a corner)::

  insertion: slow, minimum/mean/maximum ps: clk_core 430.5/449.5/490.6, clk_pix 380.8/395.0/417.0, pclk 252.1/274.3/290.5, tx_clk0 145.6/160.6/196.6, ...
  insertion: typical, minimum/mean/maximum ps: clk_core 344.8/365.9/400.2, clk_pix 282.6/292.4/312.0, pclk 183.2/197.2/211.6, tx_clk0 100.9/117.2/148.5, ...
  insertion: fast, minimum/mean/maximum ps: clk_core 296.5/322.2/352.9, clk_pix 224.1/235.9/252.7, pclk 144.9/153.9/167.3, tx_clk0 75.8/93.4/122.1, ...

The integration notes' insertion and forwarded-clock tables are d1's.

What was not checked or stays open
----------------------------------

* The design review's B7 asks 2 ps a side of the window; d1 gives +1.5 ps of setup at SS, as c1.
* ``make check-floorplan-top`` and ``make check-window`` were not run on d1.
