h1: one make signoff of 1c32364, both levels signed off
=======================================================

h1 is one ``make -j2 signoff RUN=h1 THREADS=8 SIGNOFF_JOBS=6 CHECK_THREADS=4`` of commit 1c32364
from a clean clone and an empty build folder, started at 05:09:51 UTC on 2026-12-28. Neither the
clone nor the build folder was changed while it ran. The make ended at 09:48:20 with exit status
0 (4 h 38 min 34 s of wall clock). Its RTL, bench, constraints, flow and sign-off configuration
are those of g1 (record *g1*), with the top's ECO rounds reading the routed parasitics before the SDC (0974385) and the flat
stand-in of ``make check-cases`` with reset pins (37389b6).

A CI run of the same commit (``.ci/run`` with ``CI_CORES=5`` and an empty HOME) shared the
machine from 05:10 to 05:44, and ``make check-window`` (3 jobs) and ``make check-cases`` ran in
that other clone from 07:00 to 07:26, beside the partition's flow and sign-off.

Times (UTC)
-----------

====================================  ==========  ==========
Stage                                 partition   top
====================================  ==========  ==========
synthesis                             05:13       05:10
floorplan and grid                    05:14       06:56
placement                             05:31       07:01
clock trees                           05:42       07:06
global route                          05:53       07:14
detailed route                        06:20       07:27
ECO rounds (partition 1, top 3)       06:48       07:49
final stage, GDS                      06:50       07:55
views                                 06:55       08:46
sign-off, start                       06:55       07:56
sign-off, end                         07:47       09:48
====================================  ==========  ==========

The project's checks (``make RUN=h1 checks``, the recipe's third target) ran from 07:56 to 08:43
beside the top's sign-off and passed.

The same layouts as g1
----------------------

The partition's GDS is byte for byte g1's (MD5 572f125d3d7a5cb6c88d18cdf11aa22b), and so is the
top's GDS against the one that g1's top gave once its ECO rounds ran again on 0974385
(4eb9a8d7799bb90a5dbcb7959abb94ea). All 65 flow reports of the partition and all 128 of the top
compare equal with those of g1's build after its top was run again, as do the partition's and
the top's LEF and Liberty views. Every stage runs with a pinned thread count, and the GDS
carries one fixed date, so the two builds repeat. The partition's hold round inserted 182 hold buffers, the top's first ECO
round 53; rounds 2 and 3 found nothing to repair.

.. image:: h1_hasel_dsc_route.png
   :width: 640
   :alt: h1's routed top

.. image:: h1_port_engine_route.png
   :width: 480
   :alt: h1's routed partition

Partition sign-off
------------------

::

    PASS  slack        39 of 39 items passed, 1899 s
    PASS  bench        16 of 16 items passed, 2539 s
    PASS  gatesim      24 of 24 items passed, 2855 s
    PASS  mutants      2 of 2 items passed, 3134 s
    SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============================================
Figure                             h1
=================================  ==============================================
setup / hold, func, SS             +21.9 / +32.8 ps
hold, func, FF                     +8.7 ps
``clk_core`` insertion, SS         224.4 ps
static IR drop                     0.77%
power at TT                        35.44 mW
bench, twelve runs                 35.7 s of simulation
coverage, lines / branches         99.4% / 99.1%
mutants                            27 of 30 (90%), control 16 of 20 (80%)
cells, routed / synthesis          75,366 / 73,583
=================================  ==============================================

Top sign-off
------------

::

    PASS  slack        39 of 39 items passed, 2842 s
    PASS  clocks       43 of 43 items passed, 3235 s
    PASS  mutants      2 of 2 items passed, 4822 s
    PASS  drc          3 of 3 items passed, 6716 s
    SIGNOFF PASS hasel_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==============================================
Figure                             h1
=================================  ==============================================
PHY window, SS / TT / FF           +1.8 / +5.6, +4.1 / +9.8, +6.4 / +11.7 ps
clock-pin slew, TT                 54.0 ps
static IR drop, VDD                1.12%
power at TT, block                 214.18 mW
bench, twelve runs                 35.2 s of simulation
coverage, lines / branches         99.5% / 99.3%
mutants                            27 of 30 (90%), control 19 of 20 (95%)
cells, routed / synthesis          24,833 / 17,524
DRC                                392 of the die's 1960 windows
=================================  ==============================================

The project's checks
--------------------

``make RUN=h1 checks``, run by the recipe (its verdict 0); the lines as it printed them, the
report paths left out, the four hold-cut lines being the functional and shift modes at each corner::

    check_area: PASS, port_engine utilization 56.1% (75366 cells)
    check_area: PASS, hasel_dsc utilization 10.6% (24833 cells), channels 10.90, 10.90, 10.47 um (at most 12.0)
    cell_mix: PASS, SLVT 18.4% of 75366 cells (at most 32%)
    cell_mix: PASS, SLVT 16.2% of 24833 cells (at most 32%)
    flat_timing: PASS, slow setup WNS 1.8 ps, hold WNS 5.6 ps over 12 groups, 0 unannotated drivers
    phy_table: PASS, slow 4 of 4 ports pass, offsets as timed -19.4 to 23.2 ps (window 25)
    clock_tree: PASS, slow clk_core skew 70.0 ps, insertion 505.2 ps; tx_clk worst skew 49.6 ps, insertion 205.0 ps
    flat_timing: PASS, fast setup WNS 6.4 ps, hold WNS 8.7 ps over 12 groups, 0 unannotated drivers
    phy_table: PASS, fast 4 of 4 ports pass, offsets as timed -13.3 to 18.6 ps (window 25)
    reset_x: PASS, 42 of 42 outputs known after reset
    scan_flush: PASS, port_engine 23 of 23 chains shift clean, longest 569 flops (at most 700)
    scan_flush: PASS, hasel_dsc 104 of 104 chains shift clean, longest 569 flops (at most 700)
    exceptions_hold: PASS (hasel_dsc, slow)
    exceptions_hold: PASS (hasel_dsc, slow)
    exceptions_hold: PASS (hasel_dsc, fast)
    exceptions_hold: PASS (hasel_dsc, fast)

Beside it, after the make had ended and on the same build: ``make RUN=h1 check-floorplan-top`` passed 43 of 43 items on the
top's tree stage, and ``make RUN=h1 check-insertion`` gave the same insertion delays at SS, TT and
FF as g1 (``clk_core`` 414.4 / 448.4 / 481.1 ps at SS). The layout pictures were drawn from h1's
final databases by ``scripts/layout_boxes.tcl`` and ``scripts/layout_png.py``.

Not run
~~~~~~~

``make trial-band`` and ``make trial-forwarded``, which are what-if studies and not part of
sign-off. A build with ``ECO=0``.
