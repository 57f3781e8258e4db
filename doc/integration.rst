Integration notes
=================

``hasel_dsc`` is delivered as one hard macro in ASAP7, an L-shaped block of
696.33 x 279.18 um with a notch of 465.05 x 102.06 um at its north-east
corner for the display engine's output formatter. It holds four placed copies
of the partition ``port_engine``, each with its two rate-buffer macros, and
twelve SRAM macros of its own (four input FIFOs and eight line buffers). It
is routed on M1 to M7, and its supply pins are M7 straps.

The figures below come from the release run rel1 of release 1.0 (commit
fb54e33): both levels built from a clean clone in one build folder with
make's default chain (three ECO rounds at most at the top), signed off, and
measured by the project's checks. Each figure names its run. The partition is
signed off (its sign-off run in rel1 ended SIGNOFF PASS); the block of
release 1.0 is **not signed off**, and the items still open are listed at the
end of these notes.

The repository's top after release 1.0 carries a second PHY output stage in
the band under each partition. Run d1 (commit 60e96c9) built both levels from
a clean clone in one build folder with ``make -j2 signoff``: both levels end
SIGNOFF PASS and every project check passes (run record *d1: both levels from
a clean clone, signed off*). The Pins table below is c1's, whose pins d1's LEF
repeats exactly; the clock insertion and forwarded-clock figures are d1's; the
other figures remain rel1's unless a row names c1 or d1.
The ports and registers are specified in *Ports and registers*, and the design
in *Hasel-DSC specification*.


Pins
----

Every signal pin is a 0.024 x 0.084 um shape at the block edge, the notch's
edges included. Positions are the pin centres in um from the die's south-west
corner, read from the LEF abstract that ``flow/abstract.tcl`` writes from run
c1's routed top (``scripts/pins_table.py``, which prints each bus with its
edge, layer and span). The notch's edges are at x = 231.28 and y = 177.12; the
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
transmit clocks. ``fwd_clk<p>`` is an output, ``tx_clk<p>`` inverted inside
the block.

======================  ==================  ==========  ================================
Clock                   Pin                 Period      Source
======================  ==================  ==========  ================================
``clk_core``            south, M5           1.111 ns    SoC PLL
``clk_pix``             notch corner, M5    3.922 ns    display engine
``pclk``                west, M4            10 ns       APB fabric
``tx_clk0`` to ``3``    south, M5           2.469 ns    PHY ``p``, 50% duty cycle
``fwd_clk0`` to ``3``   south, M5 (output)  2.469 ns    ``tx_clk<p>`` inverted
======================  ==================  ==========  ================================

The insertion delays below were measured on the routed top of d1 (commit
60e96c9, the band's output stage) with its partition linked flat (``make check-insertion``), each level with its own extracted parasitics, in the
functional constraints (``scripts/insertion.tcl``, one session a corner).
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
     - 53,943
     - 430.5 / 449.5 / 490.6
     - 344.8 / 365.9 / 400.2
     - 296.5 / 322.2 / 352.9
   * - ``clk_pix``
     - 146
     - 380.8 / 395.0 / 417.0
     - 282.6 / 292.4 / 312.0
     - 224.1 / 235.9 / 252.7
   * - ``pclk``
     - 1,125
     - 252.1 / 274.3 / 290.5
     - 183.2 / 197.2 / 211.6
     - 144.9 / 153.9 / 167.3
   * - ``tx_clk<p>``
     - 472 each
     - 145.6 / 160.6 / 196.6
     - 100.9 / 117.2 / 148.5
     - 75.8 / 93.4 / 122.1

The ``tx_clk<p>`` row is port 0, whose count includes the 18 flops of its band;
ports 1 to 3 are within 0.4 ps of it. For SoC balancing, ``clk_core`` should
be taken at its mean. With the late derate, as the specification's targets
count them, ``clk_core`` reaches 515.2 ps of insertion and 63.2 ps of skew at
SS (600 and 100 ps), and every ``tx_clk`` tree at most 206.8 ps and 53.9 ps
(350 and 80 ps), d1. Release 1.0 (rel1, without the band's stage) gave 513.1
and 85.7 ps, and 205.0 and 51.1 ps.

For the PHY round trip, the block presents the following delay from an edge
at ``tx_clk<p>`` to the opposite edge at ``fwd_clk<p>`` (port 0, the others
within 0.3 ps, d1, nominal; rel1 gave 267.4 and 272.9 ps at SS).

==========================================  ========  ========  ========
Edge at the pins                            SS (ps)   TT (ps)   FF (ps)
==========================================  ========  ========  ========
``tx_clk`` rising to ``fwd_clk`` falling    226.2     157.8     119.8
``tx_clk`` falling to ``fwd_clk`` rising    242.0     163.9     121.3
==========================================  ========  ========  ========


PHY interface
-------------

Each port drives ``phy<p>_data[15:0]``, ``phy<p>_ctrl[1:0]`` and
``fwd_clk<p>``. Every data and control pin changes once per cycle, on the
rising edge of ``tx_clk<p>``, which leaves the block as the falling edge of
``fwd_clk<p>`` about 226 ps later at SS (d1). The PHY samples at the rising edge of
``fwd_clk<p>``, half a period after that. Data and forwarded clock leave
through the same output stage from the same ``tx_clk<p>`` edge, so the PHY
sees a source-synchronous interface whose clock edge sits in the middle of
the data eye. While ``test_mode`` is 1 the data pins change only at the
rising edge of ``tx_clk<p>`` and ``fwd_clk<p>`` keeps running.

Inside each partition every pin comes from a rising-edge flop at the pin, and
``fwd_clk<p>`` from ``tx_clk<p>`` through an inverter and a delay cell on the flops'
clock leaf. ``tx_clk<p>`` should run during the transmit reset and stop low.
The pins hold the word of the last rising edge while it is stopped, and
``phy<p>_ctrl`` is unknown until the first rising edge after power-up.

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

Measured flat on rel1 (``make check-flat``), all 72 data and control pins of
the four ports hold the window at SS and FF. On t9 with r9, 68 of the 72 pins
held it at SS; on t7d with r6, which still had the earlier multiplexer stage,
no port held it.

===================================================  ==================  ==================
Figure (rel1)                                        SS                  FF
===================================================  ==================  ==================
Pin offsets from the ``fwd_clk`` falling edge        -38.2 to +37.2 ps   -20.7 to +23.3 ps
Window slack, setup / hold, worst pin                +2.1 / +1.1 ps      +6.4 / +9.0 ps
PHY setup / hold slack at the rising edge            642.4 / 682.5 ps    653.4 / 703.0 ps
===================================================  ==================  ==================

The offsets are the early pin against the late forwarded clock and the late
pin against the early one, with the 5% derates on the whole path from the
``tx_clk`` pin, so they are wider than the window; the window slack is the
check that holds every pin within 25 ps with the forwarded clock's 8 ps of
uncertainty, and it gives back the derates on the clock tree that data and
forwarded clock share up to the stage's leaf (about 23 ps at SS). The PHY's own setup and
hold leave at least 642.4 and 682.5 ps for the routes at the block pins.


Port budgets
------------

Every input and output delay counts from the clock's arrival at one
reference flop of the top, the one nearest the mean arrival of the top's own
flops on that clock (the partitions' flops are not counted). The budgets
therefore assume a chip clock tree balanced to these means, which sign-off
measured on rel1.

==============  ========  ========  ========
Clock           SS (ps)   TT (ps)   FF (ps)
==============  ========  ========  ========
``clk_core``    419.5     341.7     301.0
``clk_pix``     402.0     300.2     244.1
``pclk``        341.8     251.2     201.6
==============  ========  ========  ========

The top has no ``tx_clk`` flops of its own, so the ``tx_clk<p>`` chain ports
count from the clock's edge at its pin, and the PHY outputs from the edge of
``fwd_clk<p>`` at its pin.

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
       set again.
   * - ``rst_pix_n``
     - 7.84 ns (2 ``clk_pix`` cycles)
     - the input FIFOs are emptied
   * - ``rst_tx<p>_n``
     - 4.94 ns (2 ``tx_clk`` cycles)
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
checked in the ``pclk`` domain and sent to the core in about 256 ``pclk``
cycles (2.6 us). ``STATUS[0]`` is 1 until the send ends, and writes to the
parameter set are refused with ``apb_pslverr`` meanwhile. A set that fails
its check sets ``ERROR[18]`` and is not taken. Every ``pix<p>_ready`` stays
low until a committed set has reached the core and ``enable`` is 1.

The design is built with 8 history entries a slice (``ICH_ENTRIES``, accepted
range 8 to 24) and slices of up to 960 pixels. The release run rel1 is commit
fb54e33, whose RTL is that of 478a6a7.


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
vertical M7 straps, 0.544 um wide at a pitch of 10.8 um for each net, over
the whole block but the notch (66 shapes a net in the abstract of rel1), for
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
Rail         Partition, 1.0% (rel1)  Top, 2.0% (rel1)        Block, 3%
===========  ======================  ======================  ==================
``VDD``      0.61% (4.3 mV)          1.11% (7.7 mV)          1.72%
``VSS``      0.67% (4.7 mV)          1.06% (7.4 mV)          1.73%
===========  ======================  ======================  ==================

The analysis runs at 0.70 V with each cell's power from the workload run, and
the top's counts each partition with the power of the partition's own
sign-off run (35.13 mW), which the levels check ties to the partition's GDS.
t10, whose levels check found no partition run and counted the partitions by
their views only, read 0.89% and 0.91%.

Power on the testbench's workload run (12 bpp, full-range noise, every port
at 510 Mpx/s, 15.1 us), at TT:

=================================================  ==========  ==========
Part                                               mW          Run
=================================================  ==========  ==========
Each partition                                     35.13       rel1
Top's own cells (clock 3.5, flops 2.6, gates 2.6)  8.73        rel1
Top memories (12 macros)                           63.57       rel1
Block, with the partitions' own runs               212.82      rel1
=================================================  ==========  ==========


Test
----

Scan uses ``test_mode``, ``scan_en``, ``scan_in[103:0]`` and
``scan_out[103:0]`` on the west edge. In ``shift`` every clock pin is driven
at 10 ns, ``scan_en`` and ``test_mode`` are 1, the clock gates are open and
every reset synchronizer follows its pin. In ``func`` both must be 0. Each
chain holds one clock domain and at most 700 flops. The chain lengths below
are from the shift simulation on rel1 (``make check-scan-flush``), in
which all 104 chains flush.

==================================  ==============  ======================  ===========
Chains                              Bits            Domain                  Flops
==================================  ==============  ======================  ===========
22 of partition ``p``               ``23p+21:23p``  ``clk_core``            556 to 568
1 of partition ``p``                ``23p+22``      ``tx_clk<p>``           425
9 of the top                        100:92          ``clk_core``            424 to 427
1 of the top                        101             ``clk_pix``             108
2 of the top                        103:102         ``pclk``                556 and 557
==================================  ==============  ======================  ===========

Every scan flop takes the rising edge (the PHY pin flops too, since r9). A
full load takes 568 shift cycles, 5.68 us.


Views
-----

``make views`` builds the views of both levels under
``build/flow/$(RUN)/``; the top's ECO rounds are part of the default chain.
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

The first item kept release 1.0 from sign-off; the band's stage passes it in
c1 and d1. The others concern the hand-off views and are not in the project's
pending list.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Item
     - Figure
     - Run
   * - PHY window at the top through the partition's view
     - Sign-off times the top with each partition as a macro of its Liberty
       view. The view's arcs from ``tx_clk`` to each PHY pin and to
       ``fwd_clk`` both carry the partition's ``tx_clk`` tree up to the
       stage's leaf, so the common path that the partition's own check
       credits (22.2 ps at SS) is lost: -9.8 ps of setup and -11.1 ps of hold
       at SS, -4.8 / -2.9 ps at TT, -1.2 ps of setup at FF on the 72 pins.
       Flat across both levels every pin passes (see PHY interface). With
       the band's stage (c1) the top's sign-off passes the window through
       the partitions' views, +1.5 / +5.6 ps at SS.
     - rel1 sign-off; rel1 (flat); c1 sign-off
   * - Views rewritten after the release run
     - ``make signoff`` at fb54e33 wrote rel1's top abstract with
       obstructions over the whole 696.33 x 279.18 um box on every layer up
       to M9. ``make views RUN=rel1`` with the release commit's abstract
       script wrote the views again from the same routed databases: the
       top's obstructions fitted to the L outline and M8 and M9 left free,
       as described under Pins; the partition's LEF and Liberty views came
       out the same as before, byte for byte. The sign-off runs read the
       views of fb54e33.
     - rel1
   * - SRAM views
     - typical-only timing and no layout, see Views
     - all
