Integration notes
=================

``hasel_dsc`` is delivered as one hard macro in ASAP7, an L-shaped block of
696.33 x 279.18 um with a notch of 465.05 x 102.06 um at its north-east
corner for the display engine's output formatter. It holds four placed copies
of the partition ``port_engine``, each with its two rate-buffer macros, and
twelve SRAM macros of its own (four input FIFOs and eight line buffers). It
is routed on M1 to M7, and its supply pins are M7 straps.

The figures below come from run h1 of the mended RTL (design review, *Faults
found at the pins after release 1.1*): one ``make -j2 signoff`` from a clean
clone and an empty build folder, which built both levels, signed them off and
ran the project's checks. Both levels end SIGNOFF PASS (run record *h1*). A
figure from another run names that run and says why.
The ports and registers are specified in *Ports and registers*, and the design
in *Hasel-DSC specification*.


Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the block edge, the notch's
edges included. Positions are the pin centres in um from the die's south-west
corner, read from the LEF abstract that ``flow/abstract.tcl`` writes from
h1's routed top (``scripts/pins_table.py``, which prints each bus with its
edge, layer and span); they are the same as release 1.1's. The notch's edges are at x = 231.28 and y = 177.12; the
pins on them sit just inside the die.

.. list-table::
   :header-rows: 1
   :widths: 36 24 8 24 8

   * - Pins
     - Edge
     - Layer
     - Position
     - Count
   * - ``rst_tx<p>_n``, ``phy<p>_ctrl[1:0]``, ``phy<p>_data[15:0]``,
       ``tx_clk<p>``, ``fwd_clk<p>``
     - south, under partition ``p``
     - M5
     - x = 74.17 to 95.10 (port 0), 250.00 to 270.92, 425.82 to 446.75,
       601.21 to 622.14 (port 3)
     - 4 x 21
   * - ``clk_core``
     - south, in the channel between partitions 1 and 2
     - M5
     - x = 348.30
     - 1
   * - ``pix0_*``, ``pix1_*``
     - notch, west edge
     - M4
     - y = 177.50 to 226.75 (port 0), 229.54 to 276.62 (port 1)
     - 2 x 64
   * - ``clk_pix``, ``rst_pix_n``
     - notch, south edge, at the corner
     - M5
     - x = 232.27 and 234.29
     - 2
   * - ``pix2_*``, ``pix3_*``
     - notch, south edge
     - M5
     - x = 357.07 to 515.47 (port 2), 532.46 to 690.86 (port 3)
     - 2 x 64
   * - ``scan_in[103:0]``
     - west
     - M4
     - y = 139.02 to 187.64
     - 104
   * - ``rst_core_n``
     - west, among the ``scan_in`` pins
     - M4
     - y = 140.70
     - 1
   * - ``scan_out[103:0]``
     - west
     - M4
     - y = 188.08 to 236.70
     - 104
   * - ``test_mode``, ``scan_en``
     - west
     - M4
     - y = 237.18 and 237.61
     - 2
   * - ``pclk``, ``rst_apb_n``, ``apb_*``
     - west
     - M4
     - y = 238.09 to 276.78
     - 83

In each port's south group the pins run from west to east as ``rst_tx<p>_n``,
``phy<p>_ctrl[0]`` and ``[1]``, ``phy<p>_data[0]`` to ``[7]``, ``tx_clk<p>``,
``fwd_clk<p>``, and ``phy<p>_data[8]`` to ``[15]``, at a pitch of about
1.06 um (port 0: ``tx_clk0`` at x = 85.69, ``fwd_clk0`` at 86.70). Each port's
pins span 20.9 um, so the routes to the PHY can be matched within the port.
In every pixel port the 60 data pins come first, then ``sof``, ``sol``,
``valid`` and ``ready``. Every west pin stands between the partitions' north
edge (y = 136.62) and the die's top corner, at a pitch of about 0.47 um.

Release 1.0 had the west pins lower, beside partition 0 (APB from y = 2.65,
scan from y = 80.51). The south and notch pins are the same in both.

The LEF abstract's obstructions cover the die's outline on every layer up to
M7 and leave the notch free; M8 and M9, which the block does not use, carry
no obstruction. Its ``SIZE`` is the bounding box, 696.33 x 279.18 um, so a
chip floorplan that puts its own cells in the notch must take the block's
area from the obstructions, not from the size. The supply pins
are the M7 straps described under Power.


Clocks
------

All clock groups are asynchronous to each other, and so are the four
transmit clocks. ``fwd_clk<p>`` is an output, ``tx_clk<p>`` inverted by the
output stage in the band under partition ``p``.

======================  ==================  ==========  ================================
Clock                   Pin                 Period      Source
======================  ==================  ==========  ================================
``clk_core``            south, M5           1.111 ns    SoC PLL
``clk_pix``             notch corner, M5    3.922 ns    display engine
``pclk``                west, M4            10 ns       APB fabric
``tx_clk0`` to ``3``    south, M5           2.469 ns    PHY ``p``, 50% duty cycle
``fwd_clk0`` to ``3``   south, M5 (output)  2.469 ns    ``tx_clk<p>`` inverted
======================  ==================  ==========  ================================

The insertion delays below were measured on h1's routed top with its
partition linked flat (``make check-insertion``), each level with its own
extracted parasitics, in the functional constraints (``scripts/insertion.tcl``,
one session a corner).
Every flop at both levels is a sink, and the delay runs from the clock pin
to the flop's active edge. The figures are nominal, without the 5% derate
of the constraints. The flow's extraction has one set of rules, so the same
parasitics serve every corner.

.. list-table::
   :header-rows: 1
   :widths: 16 9 25 25 25

   * - Clock
     - Flops
     - SS: min / mean / max (ps)
     - TT: min / mean / max (ps)
     - FF: min / mean / max (ps)
   * - ``clk_core``
     - 54,055
     - 414.4 / 448.4 / 481.1
     - 330.2 / 364.6 / 396.1
     - 283.8 / 320.8 / 353.0
   * - ``clk_pix``
     - 148
     - 371.3 / 391.9 / 412.3
     - 273.8 / 292.0 / 309.1
     - 220.3 / 237.0 / 251.6
   * - ``pclk``
     - 1,125
     - 256.1 / 282.7 / 293.5
     - 185.2 / 202.5 / 210.3
     - 145.4 / 157.5 / 165.2
   * - ``tx_clk<p>``
     - 486 each
     - 148.1 / 166.6 / 194.9
     - 102.4 / 122.1 / 147.3
     - 76.7 / 97.6 / 121.1

The ``tx_clk<p>`` row is port 0, whose count includes the 18 flops of its band;
ports 1 to 3 are within 0.5 ps of it. For SoC balancing, ``clk_core`` should
be taken at its mean. With the late derate, as the specification's targets
count them, ``clk_core`` reaches 505.2 ps of insertion and 70.0 ps of skew at
SS (600 and 100 ps), and every ``tx_clk`` tree at most 205.0 ps and 49.6 ps
(350 and 80 ps). Release 1.1 (rel2) gave 515.2 and 63.2 ps, and 206.8 and
53.9 ps.

For the PHY round trip, the block presents the following delay from an edge
at ``tx_clk<p>`` to the opposite edge at ``fwd_clk<p>`` (port 0, the others
within 0.5 ps, nominal). Release 1.0's stage inside the partition gave 267.4
and 272.9 ps at SS (rel1).

==========================================  ========  ========  ========
Edge at the pins                            SS (ps)   TT (ps)   FF (ps)
==========================================  ========  ========  ========
``tx_clk`` rising to ``fwd_clk`` falling    228.7     159.3     120.7
``tx_clk`` falling to ``fwd_clk`` rising    244.1     165.3     122.2
==========================================  ========  ========  ========


PHY interface
-------------

Each port drives ``phy<p>_data[15:0]``, ``phy<p>_ctrl[1:0]`` and
``fwd_clk<p>``. Every data and control pin changes once per cycle, on the
rising edge of ``tx_clk<p>``, which leaves the block as the falling edge of
``fwd_clk<p>`` about 229 ps later at SS. The PHY samples at the rising edge of
``fwd_clk<p>``, half a period after that. Data and forwarded clock leave
through the same output stage from the same ``tx_clk<p>`` edge, so the PHY
sees a source-synchronous interface whose clock edge sits in the middle of
the data eye.

The output stage sits in the top's band, between partition ``p`` and the
die's south edge. It has 18 rising-edge scan flops (SDFHx1, SLVT) on
``tx_clk<p>``, one for each data and control pin, and each drives its pin
through a BUFx4f port buffer with a matched route. The flops sample the
partition's own ``phy_data`` and ``phy_ctrl`` pins, so the block's pins carry
the partition's words one ``tx_clk`` cycle later than in release 1.0. The
PHY sees the same words in the same order. ``fwd_clk<p>`` comes from the
flops' own clock leaf through an INVx2 and an HB3xp67 delay cell (SLVT) and a
port buffer of the same kind. The leaf is one BUFx12 behind RVT clock
buffers on the top's ``tx_clk<p>`` tree, delayed to lie within the
partition's own ``tx_clk`` insertion. Flat at SS with the 5% derate it
reaches each port's 18 flops at 152.8 to 154.9 ps (late) and 133.1 to 134.8 ps
(early), so the band's flops are the earliest sinks of each ``tx_clk`` tree.
Everything up to the leaf is common to data and forwarded clock.

``tx_clk<p>`` should run during the transmit reset and stop low. The band's
flops have no reset, as the partition's pin flops have none. With
``rst_tx<p>_n`` low the partition's pins carry idle words from the second
rising edge of ``tx_clk<p>`` and the block's pins from the third, and the
transmit reset synchronizer releases only after the fourth, so the PHY sees
at most one word more of an interrupted frame than with release 1.0. The
pins hold the word of the last rising edge while ``tx_clk<p>`` is stopped,
and after power-up they are unknown until that third edge.

In scan, the 18 flops of port ``p`` extend the partition's transmit chain:
the partition's ``scan_out[22]`` feeds the first of them and the last drives
the block's ``scan_out[23p+22]``, so the chain grows by 18 flops (see Test).
No scan port is added. Test mode changes nothing in the stage, so the pins
follow the flops while the chains shift and ``fwd_clk<p>`` keeps running.

The specification holds every data and control pin within 25 ps of its
port's ``fwd_clk`` falling edge at the block pins, at SS and FF. With the
PHY's 500 ps of setup and 500 ps of hold, the routes from the block pins to
the PHY may then use the following margins, less the duty-cycle error of
``tx_clk<p>``. Those routes must be matched within each port, because the
block aligns a port's pins only at its own boundary.

=================================================  ==========
Margin for the routes to the PHY                   ps
=================================================  ==========
Setup: 1,234.5 - 25 - 500 - 60 (uncertainty)       649.5
Hold: 1,234.5 - 25 - 500 - 8 (uncertainty)         701.5
=================================================  ==========

The table below gives each port's pins measured flat on h1 (``make
check-flat``, both levels linked, each with its own extracted parasitics).
Early and late are the earliest and latest change of any of the port's 18
pins from the falling edge of its ``fwd_clk`` at the pins, as the window
check times them: the clock path that data and forwarded clock share up to
the band's leaf is credited, and the forwarded clock's 8 ps of uncertainty
is added. The 25 ps window applies to these figures. The last columns are the
PHY's own setup and hold at the rising edge of ``fwd_clk``, with the
transmit clock's 60 and 8 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 25 25

   * - Port
     - SS, early / late (ps)
     - FF, early / late (ps)
     - PHY setup / hold, SS (ps)
     - PHY setup / hold, FF (ps)
   * - 0
     - -19.4 / +23.2
     - -13.3 / +18.6
     - 654.5 / 679.1
     - 655.7 / 710.1
   * - 1
     - -19.3 / +22.9
     - -13.3 / +18.6
     - 654.6 / 679.1
     - 655.7 / 710.1
   * - 2
     - -19.0 / +22.9
     - -13.2 / +18.4
     - 654.7 / 679.5
     - 655.9 / 710.2
   * - 3
     - -19.2 / +22.8
     - -13.3 / +18.1
     - 654.8 / 679.2
     - 656.2 / 710.1

The same offsets without the common-path credit and without the uncertainty
(the early pin against the late forwarded clock and the late pin against the
early one, with the 5% derates on the whole path from the ``tx_clk`` pin)
are wider than the window, and are given only for comparison with release
1.0's notes. The credit is 19.8 to 19.9 ps at SS and 9.6 ps at FF on every pin.

======  ==========================  ==========================
Port    SS early / late, no credit  FF early / late, no credit
======  ==========================  ==========================
0       -31.2 / +35.0               -14.9 / +20.2
1       -31.2 / +34.8               -14.9 / +20.2
2       -30.8 / +34.7               -14.8 / +20.0
3       -31.1 / +34.6               -14.9 / +19.7
======  ==========================  ==========================

The sign-off command times the same window with each partition as a macro of
its Liberty view and passes it at SS, TT and FF (h1: +1.8 / +5.6 ps at SS,
+4.1 / +9.8 ps at TT, +6.4 / +11.7 ps at FF, worst setup and hold over the 72
pins).

Partition leftovers
~~~~~~~~~~~~~~~~~~~

The partition still holds release 1.0's output stage. Its own forwarded-clock chain (an INVx1 and an HB3xp67, SLVT)
and port buffer (a BUFx4f) now drive the partition's ``fwd_clk`` pin, which
the top leaves open. In the partition's sign-off run these three cells take
3.7 uW a partition on rel2's workload run (0.01% of its 35.13 mW), counted in
the block's power. The partition's PHY pins are constrained as ordinary
``tx_clk`` outputs, since the band samples them again a cycle later, and the
chain and port buffer stay until the partition's ports change.

Port budgets
------------

Every input and output delay counts from the clock's arrival at one
reference flop of the top, the one nearest the mean arrival of the top's own
flops on that clock (the partitions' flops are not counted). The budgets
therefore assume a chip clock tree balanced to these means, which sign-off
measured on h1.

==================  ========  ========  ========
Clock               SS (ps)   TT (ps)   FF (ps)
==================  ========  ========  ========
``clk_core``        438.9     353.7     308.8
``clk_pix``         387.3     288.5     234.1
``pclk``            276.5     198.5     154.6
``tx_clk<p>``       147.6     102.6     77.4
==================  ========  ========  ========

The ``tx_clk<p>`` row is port 0, and ports 1 to 3 lie within 0.3 ps of it.
The top's own ``tx_clk<p>`` flops are the 18 flops of the band's output
stage, so since release 1.1 the ``tx_clk<p>`` chain ports count from the
band flop nearest their mean, no longer from the clock's edge at its pin. The
PHY outputs count from the edge of ``fwd_clk<p>`` at its pin.

Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output with
a 10 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - ``func``
     - ``shift``
   * - ``pix<p>_*``
     - 1.76 ns of ``clk_pix``, input and output
     - 5 ns of ``clk_pix``
   * - ``apb_*``
     - 5.0 ns of ``pclk``
     - 5 ns of ``pclk``
   * - ``phy<p>_data``, ``phy<p>_ctrl``
     - within 25 ps of ``fwd_clk<p>`` falling
     - 5 ns of ``tx_clk<p>``
   * - ``scan_in``, ``scan_out`` of ``clk_core`` chains
     - hold only, from the edge of ``clk_core``
     - 5 ns of ``clk_core``
   * - ``scan_in``, ``scan_out`` of ``tx_clk`` chains
     - hold only, from the edge of ``tx_clk<p>`` (falling for the input)
     - 5 ns of ``tx_clk<p>`` (falling edge for the input)
   * - ``scan_in[101]``, ``scan_out[101]``
     - hold only, from the edge of ``clk_pix``
     - 5 ns of ``clk_pix``
   * - ``scan_in``, ``scan_out`` bits 103 and 102
     - hold only, from the edge of ``pclk``
     - 5 ns of ``pclk``
   * - ``rst_*_n``
     - asynchronous, 1.111 ns from pin to synchronizer
     - held at 1
   * - ``scan_en``, ``test_mode``
     - held at 0
     - held at 1

In ``shift`` every clock pin is driven at 10 ns (100 MHz). In ``func`` the
scan ports carry no data, so only their hold is timed, with no input or output
delay, and their setup is judged in ``shift``.


Resets
------

Every reset is active low, may be asserted at any time without a clock, and
is released through synchronizers inside the block. The resets may be
asserted and released in any order and at any distance, because each side of
a crossing waits for its partner. Each must be held for at least its minimum
length while the clocks of its crossings run, because the synchronizer chains
are flushed by those clocks.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum length
     - While it is held
   * - ``rst_core_n``
     - 20 ns (2 ``pclk`` cycles)
     - APB stays usable, every ``pix<p>_ready`` is low and the PHYs send
       idle words. After it the core fetches the last committed parameter
       set again. The source must then start a new frame on every port.
   * - ``rst_pix_n``
     - 7.84 ns (2 ``clk_pix`` cycles)
     - The input FIFOs are emptied. The source must then start a new frame
       on every port.
   * - ``rst_tx<p>_n``
     - 7.41 ns (3 ``tx_clk`` cycles)
     - PHY ``p`` sends idle words
   * - ``rst_apb_n``
     - 20 ns (2 ``pclk`` cycles)
     - the registers are cleared, so a parameter set must be committed
       before any pixel is taken

In ``shift`` the synchronizers follow their pins and the tester holds every
reset released.


Parameter set
-------------

After the resets, software writes the parameter set (``0x100`` onwards),
then writes ``CTRL`` with ``commit`` and ``enable`` set. The commit is
checked in the ``pclk`` domain and sent to the core in about 195 ``pclk``
cycles (2.0 us). ``STATUS[0]`` is 1 until the send ends, and writes to the
parameter set are refused with ``apb_pslverr`` meanwhile. A set that fails
its check sets ``ERROR[18]`` and is not taken. Every ``pix<p>_ready`` stays
low until a committed set has reached the core and ``enable`` is 1.

The design is built with 8 history entries a slice (``ICH_ENTRIES``, accepted
range 8 to 24) and slices of up to 960 pixels. Run h1 built the RTL of
6ac2795, which carries the mends of F1 to F7.


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
vertical M7 straps, 0.544 um wide at a pitch of 10.8 um for each net, over
the whole block but the notch (66 shapes a net in the abstract of h1), for
the chip's grid to join from M8.
Inside, the top has rails on M1 and M2 and straps on M5, M6 and M7, and the
partitions' grids end in M6 straps that the top's M7 straps cross. The
memories' supply stripes are on M4.

The specification's 3% of static IR drop per rail is the block's, counted
from its M7 pins, and is shared out as 1.0% inside each partition and 2.0% in
the top. The chip's own drop up to the block's pins is outside it. The drops
of the two levels add, so the block's figure is their sum (the two worst
points need not coincide).

===========  ======================  ======================  ==================
Rail         Partition, 1.0% (h1)    Top, 2.0% (h1)          Block, 3%
===========  ======================  ======================  ==================
``VDD``      0.56% (3.9 mV)          1.12% (7.8 mV)          1.68%
``VSS``      0.77% (5.4 mV)          1.07% (7.5 mV)          1.84%
===========  ======================  ======================  ==================

The analysis runs at 0.70 V with each cell's power from the workload run, and
the top's counts each partition with the power of the partition's own
sign-off run (35.44 mW), which the levels check ties to the partition's GDS.
t10, whose levels check found no partition run and counted the partitions by
their views only, read 0.89% and 0.91%.

Power on the testbench's workload run (12 bpp, full-range noise, every port
at 510 Mpx/s, 15.1 us), at TT:

=================================================  ==========
Part (h1)                                          mW
=================================================  ==========
Each partition                                     35.44
Top's own cells (clock 3.6, flops 2.6, gates 2.6)  8.85
Top memories (12 macros)                           63.56
Block, with the partitions' own runs               214.18
=================================================  ==========

Release 1.1 (rel2) gave 212.95 mW for the block and 35.13 mW a partition;
release 1.0 (rel1, without the band's stage) 212.82 mW for the block and
8.73 mW for the top's own cells.


Test
----

Scan uses ``test_mode``, ``scan_en``, ``scan_in[103:0]`` and
``scan_out[103:0]`` on the west edge. In ``shift`` every clock pin is driven
at 10 ns, ``scan_en`` and ``test_mode`` are 1, the clock gates are open and
every reset synchronizer follows its pin. In ``func`` both must be 0. Each
chain holds one clock domain and at most 700 flops. The chain lengths below
are from the shift simulation on h1 (``make check-scan-flush``), in
which all 104 chains flush.

==================================  ==============  ======================  ===========
Chains                              Bits            Domain                  Flops
==================================  ==============  ======================  ===========
22 of partition ``p``               ``23p+21:23p``  ``clk_core``            556 to 569
1 of partition ``p`` and its band   ``23p+22``      ``tx_clk<p>``           455
9 of the top                        100:92          ``clk_core``            423 to 428
1 of the top                        101             ``clk_pix``             108
2 of the top                        103:102         ``pclk``                556 and 557
==================================  ==============  ======================  ===========

The transmit chain ``23p+22`` runs through the partition's 437 flops and
then the band's 18 pin flops, which extend it at the top. Every scan flop
takes the rising edge. A full load takes 569 shift cycles, 5.69 us.


Views
-----

``make views`` builds the views of both levels under
``build/flow/$(RUN)/``; the partition's hold ECO round and the top's ECO
rounds are part of the default chain.
The top's are listed here, and the partition's are the same files under
``port_engine/``. Each Liberty view is written in a session of its own, one
corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - View
     - Corners
     - File under ``hasel_dsc/``
     - Target
   * - GDS
     -
     - ``6_final.gds`` (with the partition's)
     - ``hasel_dsc-gds``
   * - LEF abstract
     -
     - ``hasel_dsc.lef``
     - ``hasel_dsc-views``
   * - Liberty
     - SS, TT, FF
     - ``hasel_dsc_slow.lib``, ``hasel_dsc_typical.lib``,
       ``hasel_dsc_fast.lib``
     - ``hasel_dsc-views``
   * - Netlist
     -
     - ``6_final.v``
     - ``hasel_dsc-final``
   * - SPEF
     - one extraction corner, which serves SS, TT and FF (the kit's rules
       have one)
     - ``6_final.spef``
     - ``hasel_dsc-final``
   * - SDC
     - ``func`` and ``shift``
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - ``hasel_dsc-reports``

The 20 SRAM macros are the kit's abstract memories, with a LEF, one typical
Liberty view used at every corner, and no layout, so the GDS holds them as
empty cells. The RTL models them behaviourally. The chip must supply the
memories themselves, and every figure that rests on their views is an
estimate: timing of paths that start or end at a memory (the constraints give
those cells twice the derate), the arcs of the Liberty views that pass
through them, the memories' power above (63.6 mW at the top and 11.3 mW in
each partition), and the IR drop, which takes each 256 x 128 macro at 3 mW,
each 128 x 64 at 2 mW and each 64 x 64 at 1.5 mW.


Open items
----------

Release 1.1 is signed off at both levels, and the project's pending list is
empty. The items below remain for integration.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Figure
     - Run
   * - Margin of the PHY window
     - The window passes at SS, TT and FF, but its tightest pin keeps
       +1.8 ps of setup at SS (port 0), under the 2 ps a side that the
       design review asks for. The release keeps it, for the reasons given
       in the release note.
     - h1 sign-off and ``check-flat``
   * - Partition leftovers
     - The partition's own forwarded-clock chain and port buffer drive an
       open pin (see PHY interface), until the partition's next revision.
     - h1
   * - SRAM views
     - typical-only timing and no layout, see Views
     - all
