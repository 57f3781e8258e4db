r2: top level placed, supply check failed
=========================================

.. image:: r2_hasel_dsc_place.png
   :width: 700

The top was synthesized from commit 91b75df with the partition as a black box (17,270 cells, 5,184
flops) and floorplanned around the partition's placed outline of 185.8 x 149.3 um, so the die grew
to 779.8 x 294.0 um with a notch of 548.5 x 102.1 um. The four partitions sit in R0 along the south
edge with channels of about 11 um, the eight line buffers stand in pairs in the west leg with the
pairs of ports 2 and 3 nearest the notch, and the FIFOs of ports 0 and 1 sit at the notch's west
edge and those of ports 2 and 3 under its south edge. The partition's views came from its placed
database (r2), one corner a session.

Global placement was run without its timing-driven mode, because that mode crashed after
``RSZ-2008 buffering pin wire1617/Y: wire step options empty``. An inclusive region that held
``apb_regs``, ``cfg_bcast`` and ``chunk_sched`` in a strip by the west edge made global placement
diverge (``GPL-0305``), so it was taken out and the APB pins' pull places them.

The stage stopped at its supply check after legalization::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_557_Left_4291/VDD at location (2.214um, 152.550um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

About a thousand cells lie unconnected, almost all in the channels between partitions and the rows
next to them, where the core grid's M5 straps are cut by the partitions' outlines. The channels
need straps of their own. The database kept before the check (``4_place.odb.unchecked``) gave the
figures below.

======================  =================  ================
Figure                  r2                 Target
======================  =================  ================
cells (synthesis)       17,270             15,000 planned, 45,000 at most
placed standard cells   32,324 with taps   
clk_core WNS            -746.7 ps          about -55 ps
transmit WNS            -1,262.7 ps
TNS                     -9,912.2 ps
SLVT                    12.2%              32% at most
======================  =================  ================

Every listed miss is a scan input: ``scan_in[0..7]`` of ``u_port3`` on clk_core (-746.7 ps) and
``scan_in[8]`` of each port on its tx_clk (-267.4 ps for port 0 to -1,262.7 ps for port 3). These
pins are on the west edge and cross up to 700 um to reach the partitions within half a functional
period. The partition's views were written with scan enable free, so they carry scan-input arcs
that functional mode does not use. Writing the views with functional mode's case analysis, or
placing each partition's scan pins nearer to it, will remove these from the functional figures.
The functional paths behind them were not examined in this run.
