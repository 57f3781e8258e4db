t10: the top on r10, routed with the ECO rounds
===============================================

t10 is the top at 6a25202 (RTL of 478a6a7) on the views of the routed partition r10, built in the
same folder by ``make hasel_dsc-gds RUN=r10 THREADS=8`` with make's default chain: the clk_core pin
on the south edge between partitions 1 and 2, the SLVT trunk, the top's own register tree (see
t10_hasel_dsc_trees), detailed routing, then the ECO rounds (at most three) and the final stage.
The project's checks ran on the final database (``make checks RUN=r10 CHECK_THREADS=6``), flat
across both levels with each level's extracted parasitics.

.. image:: t10_hasel_dsc_route.png

Stages
------

==============  ==========  ==========  ===========  ===========================================
Stage           Setup (ps)  Hold (ps)   Cells        Note
==============  ==========  ==========  ===========  ===========================================
placement       +180.9      -39.1       20,447       ideal clocks
clock trees     +154.0      +8.9        23,573       SLVT 16.8%
global route    +113.1      +6.9        23,868       overflow 0
detailed route  ..          ..          ..           0 markers
ECO round 1     ..          -9.0 in     ..           21 slews in; 56 buffers, 11 resized, 172 hold
                                                     buffers, 1,011 nets routed again, 0 markers
ECO round 2     ..          -2.7 in     ..           1 slew in; 11 buffers, 42 nets, 0 markers
ECO round 3     ..          +2.3 in     24,387       nothing to repair, input passed on
==============  ==========  ==========  ===========  ===========================================

The ECO rounds' slack is the top's own, through the partition's views, at its input.

Flat timing across both levels
------------------------------

=========================  ==================  ==================
Figure                     SS                  FF
=========================  ==================  ==================
clk_core setup / hold      +13.4 / +21.5 ps    +465.3 / +2.3 ps
PHY window, worst pin      +2.1 / +1.1 ps      +6.4 / +9.0 ps
PHY pin offsets            -38.2 to +37.2 ps   -20.7 to +23.3 ps
PHY setup / hold at rise   642.4 / 682.5 ps    653.4 / 703.0 ps
Every group                pass                pass
=========================  ==================  ==================

All 72 data and control pins of the four ports hold the 25 ps window at both corners (t9 with r9:
68 of 72 at SS). Before the ECO rounds the same check on the routed database (7_droute with its
extracted parasitics) gave the same SS figures and hold misses of up to 9.0 ps at FF on clk_core,
clk_pix and pclk inputs, which the rounds removed.

Clock trees at SS
-----------------

=========  ======  ==========  ========  ============  ==================
Clock      Flops   Insertion   Skew      Limits        t9 with r9
=========  ======  ==========  ========  ============  ==================
clk_core   53,943  513.1 ps    85.7 ps   600 / 100 ps  631.8 / 118.1 ps
tx_clk<p>  454     205.0 ps    51.1 ps   350 / 80 ps   195.8 / 36.8 ps
=========  ======  ==========  ========  ============  ==================

The four partitions' flops lie at 447.4 to 513.1 ps (port 3 earliest, port 1 latest), the top's
own at 427.4 to 478.9 ps: the top sits about 20 ps early against the partitions, so its target
could move later by that much. tx_clk's skew rose from 36.8 to 51.1 ps with r10's RVT gate copies
and remains within 80 ps.

Project checks
--------------

Utilization and channels pass (partition 55.8%, top channels 10.90, 10.90 and 10.47 um), and the
SLVT share is 17.5% in the partition and 16.3% at the top. The reset and scan simulations and the
hold-cut check are in runs/signoff.csv's run and the README once they finish.
