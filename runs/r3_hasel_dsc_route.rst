r3: top level with clock trees and routing
==========================================

.. image:: r3_hasel_dsc_route.png
   :width: 700

The picture is of the database after global routing. The top was synthesized from e013ab9 (17,314 cells with the partition as a black box) and taken
through placement, clock trees, global and detailed routing in ``build/flow/r3``. To start before
the partition was routed, it read the partition's early views, written from the partition's
clock-tree stage (``5_cts``) with propagated clocks and estimated wires
(``build/flow/r3/port_engine/early``). The routed partition's own views and GDS came later and
are the ones that sign-off reads. The die is 786.1 x 295.1 um with a notch of 554.8 x 102.1 um.

Supplies
--------

r2 stopped at its supply check. A union-find over the VDD shapes of the power grid showed the
cause to be larger than the channels: the partitions' macro grid drew M7 straps of its own,
inset from each outline, while the core grid's M7 straps stopped at the outline, so all four
partitions were islands. The partitions' grid now only adds M6-M7 vias under the core's M7
straps, which cross the partitions (2,044 vias). Placement then passed ``check_power_grid`` on
both nets::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Scan inputs and early views
---------------------------

In functional mode the scan ports' setup checks are now cut (their hold stays, and shift mode
times them at 10 ns), because the kit's scan flop checks its scan input whatever scan enable is,
and the chains of ports 2 and 3 cross up to 600 um from the west edge. Each transmit chain's
scan input counts from the falling edge, since the chain starts with falling-edge flops. A
rehearsal on views from the placed partition showed two faults of the view writer, both fixed in
``flow/abstract.tcl``: with the clocks propagated through untreed nets, outputs such as
``in_ready`` got 9.4 ns of clock-to-output, and the clock pins carried every flop's load. Views
now keep ideal clocks before the tree and hold scan enable low.

Clock trees
-----------

The top's clk_core tree is far from its targets. The tree builder matched the registers to the
partitions' internal insertion, which the views carry, with chains of delay buffers, and put
repeaters on the 400 um root net from the west pin. At the tree stage, on estimated wires::

    clk_core  1158.1  1573.9 latency   415.8 skew       (top registers, SS)
    clk_pix    406.2   596.4 latency   190.2 skew
    pclk       390.9   475.4 latency    84.5 skew

The path to the latest flop (``u_lb0/memory_en[0]``, 1,467 ps at the tree stage) shows where
the time goes::

     31.6 ... 64.2  wire3313 .. wire3309      five repeaters on the root net from the west pin, 290 ps
     35.1 ... 30.7  delaybuf_69 .. _83        fifteen delay buffers at the root, 430 ps
     34.7 ... 61.8  clkbuf_regs_0 .. _3_2_1   the register tree's trunk, eight levels, 340 ps
    162.1           clkbuf_leaf_20            a leaf that also drives four line-buffer clock pins
     69.5           wire to the flop's clock pin

The repeaters come from the tree builder's repair of the 400 um root net. The delay buffers
match the registers to the partitions' clock pins (767 ps) plus the insertion that the
partitions' views carry (about 400 ps), so every register waits for the partitions. The leaves
that the line buffers' and FIFOs' clock pins were hung on are overloaded: the nearest leaf was
taken without regard to its load, and four macro pins up to 61 um away share one leaf. A trunk
of our own from the west pin along the spine, with the partitions' pins taken off the tree
builder like the memories and the memories given buffers of their own, is the next step.
Most of the top's flops lie within about 150 ps of each other. The rest, behind the line
buffers' clock gates in the west leg, are later. The line buffers' clock pins hang on register
leaves, and their data inputs still missed hold by up to 122 ps after 13,614 hold buffers, when
the repair stopped at its cap (``RSZ-0060``). With global-route parasitics clk_core read
1,739.7 to 2,693.0 ps, and hold repair there had not finished a pass after 25 minutes, so the top
repairs hold at the tree stage only.

Figures
-------

====================================  ==============  ==============  ==============
Figure (SS unless noted)              Placed          Clock trees     Global route
====================================  ==============  ==============  ==============
setup WNS (ps)                        +37.9           -72.9           -133.2
setup TNS (ps)                        0               -286.0          -293.5
hold WNS (ps)                         -78.7           -141.0          -129.8
worst setup endpoint                  u_port3         u_port3         u_port3/lb_rd_data
                                      cfg_wr_data     cfg_wr_data     from the spine
global route overflow                                                 0 (M2 24% used)
====================================  ==============  ==============  ==============

The placed and tree figures come from the flow's own sessions with scan enable free.

What failed or went unchecked
-----------------------------

* The first two tree stages stopped in hold repair at its buffer cap (``RSZ-0060``): 6,810
  buffers while scan enable's flow-only input delay still counted from the ideal edge, then
  6,805 after that was fixed. The cap was raised to 40% and a stopped repair now leaves its
  misses to the reports.
* Global route needed about 60 extra passes to remove overflow (20 minutes at 4 threads).
* Detailed route, at 8 threads from 02:56, went from 15,079 markers after its first pass to
  4,274, 1,067 and then stayed at 1,032 for a dozen passes, so it was stopped at 04:02. Every
  marker is a short or cut short between a pin on the notch's edges (pixel streams, ``clk_pix``
  and ``rst_pix_n``, 258 pins with four markers each) and the obstruction outside the die::

      bbox = (413.0770, 193.0500) - (413.2070, 193.0560) on Layer M6   net:pix2_data[4]

  Those pins were centred on the notch's edge, so half of each lay outside the die
  (``pix2_data[4]`` on M5 from y 193.008 to 193.092 against the edge at 193.050). The
  floorplan now moves each notch pin inward until its outer side meets the edge (193.050 on a
  trial floorplan). The top has no clean route, final database, GDS, SPEF or final reports in r3.
* A rerun of the top with that floorplan (r3b, reading the routed partition's views) was
  started at 04:03 and had not finished when this record was written.
* The shift-mode reports of the flow leave the registers behind clock gates untimed: with the
  gate's test enable held at 1, OpenSTA passes no rising edge through the ICG cell. Sign-off
  times them, so the flow's shift figures cover the ungated registers only.
* Not run: sign-off, IR drop, the per-port PHY table, flat timing.
