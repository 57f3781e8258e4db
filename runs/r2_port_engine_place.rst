r2: port engine placed
======================

.. image:: r2_port_engine_place.png
   :width: 600

The partition was synthesized from commit 91b75df (``ICH_ENTRIES`` at 8, block prediction in),
floorplanned at 54% of its synthesized area, given its grid and placed with timing-driven global
placement, scan stitching, port buffers, electrical repair, setup repair and legalization. Timing
is at the slow corner with ideal clocks and placement-estimated wires, so it excludes the clock
tree and the PHY window, which only a built tree can judge. The rate buffers sit on the south edge
either side of the transmitter with their pins facing it, and the picture shows the 13,886 scan
flops (dark) spread over the coding pipeline.

==========================  ==================  =====================================
Figure                      r2 placed           Target
==========================  ==================  =====================================
synthesized cells           103,679             84,000 at most
placed standard cells       107,787
flops                       13,937              5,600 on the core clock
core                        183.6 x 147.2       100 x 80 planned
starting utilization        54.0%               54%
placed utilization          55.3%
clk_core WNS                -17.2 ps            about -55 ps at worst
tx_clk WNS (functional D)   +751.8 ps
TNS                         -559.2 ps           (-491.6 on one scan input, see below)
max slew, cap, fanout       no violation
RVT / LVT / SLVT            74.0 / 9.7 / 16.3%  SLVT 32% at most
floorplan check             15 passed, 0 fai    led, 1 open (chain length)
==========================  ==================  =====================================

Thirty clk_core endpoints miss by at most 17.2 ps. The worst path starts at the input port
``in_valid`` and ends at ``u_ingress/room``, so it spends the partition's 40% input budget
(444 ps) on eleven levels of logic behind an unregistered pin::

    Startpoint: in_valid (input port clocked by clk_core)
    Endpoint: u_ingress/room$_SDFF_PP0_
      667.0  667.0 ^ input external delay
       26.5  696.7 ^ input15427/Y (BUFx10_ASAP7_75t_SL)
       55.7  752.3 v u_ingress/_0758_/Y (INVx3_ASAP7_75t_SL)
       ...
        9.9 1060.2 v u_ingress/room$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
     -17.2   slack (VIOLATED)

The next ones lie inside the coding loop, from the slot sequencer ``u_code/sched[26..31]`` into the
block-prediction costs ``u_code/u_predict/cost[4..6][11..12]`` and the history valid flags
``u_code/u_history/entry_valid[0][3]`` (-5.8 to -2.3 ps), and from ``u_code/ctx[2][9]`` to
``u_code/u_predict/magnitude[15]`` (-3.5 ps). Registering ``in_valid`` and ``in_data`` at the pins
would clear the first, and the loop paths need no more than one gate level each.

The one tx_clk miss, -491.6 ps at ``u_stream/u_tx/u_outstage/early_word[12]/SI``, is the scan input
of the transmit chain's first flop, a falling-edge flop, reached from ``scan_in[8]`` with a
functional-period budget. It exists only in the flow's own sessions, which let scan enable switch;
sign-off's functional mode holds it low, and shift mode runs at 10 ns. Hold was not repaired at
this stage and its report is not a figure yet: the worst hold numbers came from a scan-enable
multicycle counted in the wrong clock, corrected after this run.

What failed or was not checked
------------------------------

The first attempt of this run stopped at the reports (``report_worst_slack -corner`` is not
accepted by this OpenROAD), after the stage checks had passed, so its database was taken as is
and the reports were written again by ``flow/report.tcl``, with the PHY outputs cut as the place
stage cuts them. The repair in this run still chased the PHY window (its worst endpoint was
``phy_ctrl[0]``), because the stage's cut of those outputs came after it; the next run's repair
works on the core paths alone. Routing, clock tree, parasitics and sign-off timing were not run.
