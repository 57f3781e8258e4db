t5: top level with its own clk_core trunk
=========================================

.. image:: t5_hasel_dsc_route.png
   :width: 700

The picture is of t5b's routed database (partitions yellow, memories green, standard cells grey).

The top was synthesized from the RTL of 598b688 (17,314 cells with the partition as a black
box) and built on early views of the r4 partition, written with ``flow/abstract.tcl`` from its
clock-tree stage (``build/flow/r4/port_engine/5_cts.odb``, one corner a session). Those views
give clk_core an internal insertion of 370.7 to 464.8 ps at SS and 216.1 to 276.1 ps at FF. The
die follows the partition's outline: 696.28 x 277.02 um with a notch of 464.99 x 102.06 um. All
258 pins on the notch's edges lie inside the die (no pin shape crosses its outline).

t5 and t5b share the synthesis, floorplan and placement. t5 took the first version of the trunk
through global routing, and t5b is the run that was routed.

Trunk
-----

The r3 tree builder gave the top 1,158 to 1,574 ps of clk_core insertion, because it repeated the
400 um root net and then matched the top's registers to the partitions' clock pins with fifteen
delay buffers. In t5 the trunk is our own (``flow/trunk.tcl``). clk_core now enters the west edge
at the spine's height, and seven BUFx12f cells placed by the script carry it east: a root at the
pin, three repeaters to the midpoint of the middle two partition pins, one repeater and a node
buffer on each side at the midpoint of each pair, and a buffer right above each partition pin. Each
partition pin therefore sees the same cells and the same wire length. The four pins arrive within
2 ps of each other at both corners.

The top's registers and clock gates hang on taps of their own beside each pin buffer, one for the
registers and one for the gates. The tree builder only builds below the taps
(``clock_tree_synthesis -clk_nets``), and it does not balance gated against ungated branches. So
after the tree every gate and every tap gets a chain of BUFx4 cells in front of it, as many as
bring the mean arrival of its registers to the partitions' pin arrival plus the middle of their
internal insertion (874.8 ps at SS). In t5b the leaves that still came in early got chains of their
own, and registers that hung on a net that also feeds the tree were split onto a buffer first. The
pclk and clk_pix leaves were gathered the same way near their latest. Each memory clock pin has
its own BUFx8 chain, from the register tap (clk_core) or the clock port (clk_pix), so a memory is
clocked ahead of the registers that drive it.

::

    trunk: partition pins at 457.1 ps, internal 370.7 to 464.8 ps, top target 874.8 ps
    trunk: clk_top_gates2 latest gate at 674.2 ps, 5 chain buffers
    trunk: 25 of 390 leaves below clk_top_tap0 ... padded towards 874.8 ps with 26 buffers
    trunk: 101 of 127 leaves below pclk padded towards 447.8 ps with 188 buffers

The insertion is bounded by the distance and by the partition. From the west pin to the farthest
partition pin is 594 um, and the trunk takes 455 ps at SS on estimated wires (the platform's M5
resistance). On M7's resistance it would take about 380 ps. With the partitions' own 465 ps on top,
the latest flop sits at about 920 ps, so the 600 ps limit cannot be met from the west edge with this
partition. Even a pin in the middle of the south edge would leave about 400 um to the farthest
partition pin.

Figures
-------

====================================  ==============  ==============  ==============
Figure                                t5 tree         t5b tree        t5b routed
====================================  ==============  ==============  ==============
standard cells                        26,182          24,877          25,225
setup WNS clk_core, SS (ps)           +22.4           +22.4           +51.9
hold WNS, SS / FF (ps)                +5.8            +3.7            +0.7 / -10.6
hold buffers (tree + global route)    4,944           3,409           3,409 + 198
clk_core partition pins, SS (ps)      454.6-456.4     454.6-456.4     485.9-493.5
clk_core top flops, SS (ps)           808.0-923.8     850.8-923.8     858.4-941.9
clk_core skew / insertion, SS (ps)    115.8 / 923.8   98.6 / 923.8    101.6 / 958.2
clk_core skew / insertion, FF (ps)    79.2 / 562.4    64.3 / 562.4    80.4 / 595.4
global route overflow                 0               0               0
detailed route markers                                                0
====================================  ==============  ==============  ==============

Skew and insertion count every flop of the top and, through their views, of the four partitions.
They come from ``flow/trunk_report.tcl``, one corner a session, on estimated wires for the tree
columns and on the extracted SPEF for the routed one. The memories' clock pins are left out of the
skew, because they are clocked ahead on purpose (routed, SS: line buffers 809 to 850 ps, FIFO read
sides 747 to 873 ps). With the routed wires the four partition pins spread by 7.6 ps at SS and
10.8 ps at FF, against 2 ps estimated, because the legs were routed on different layers.

The t5 tree stage took 3.5 minutes at 6 threads, t5b's global route 14 minutes (the hold repair
4 of them) and its detailed route 34 minutes, converging in five passes (7,772, 654, 11, 0). The PHY
pins have no buffer: every ``phy*`` and ``fwd_clk*`` port is wired straight to its partition's
pin (held with ``set_dont_touch`` from placement on).

Routed timing (``flow/final_report.tcl`` on the extracted SPEF)::

    func slow   clk_core setup +51.9 ps (u_fifo1/u_head_gate/u_icg/ENA), hold +0.7 ps
    func fast   hold -10.6 ps (u_fifo3/u_mem/u_macro/wdata_in[60], clk_pix), -6.2 ps (u_port0/scan_in[5])
    func both   fwd_clk0..3 setup -2,413.4 ps (phy0_data[11])

What failed or went unchecked
-----------------------------

* t5's first tree put the gated registers about 200 ps behind the ungated ones, because the tree
  builder does not balance gates under ``-clk_nets``. Separate gate taps and chains fixed that.
* In t5 the trunk's cells had open supplies: ``global_connect`` skips cells held with
  ``set_dont_touch`` (ODB-0383). The buffers now join VDD and VSS when they are made. t5 was not
  routed further.
* t5b's first detailed route stopped improving at 954 markers after 44 minutes. Every marker was a
  spacing fault between a notch pin, whose outer side touched the notch edge, and the obstruction
  outside the die (M5 to M7, V5, V6). The floorplan now puts those pins 0.2 um inside the edge. On
  t5b the same move was made by a patch script on the global-routed database (258 pins), and the
  detailed route was run again from there. A run from the changed floorplan has not been made.
* The buffers' nets carried the buffers' own names, so the SPEF reader took them for instance pins
  (STA-1652) and left the trunk unannotated (pins at 173 ps). On t5b the nets were renamed and the
  routed database extracted again before the reports above. The tree stage now renames them itself,
  which has not been run.
* Hold at FF misses by up to 10.6 ps on a FIFO's write data, a partition scan input and a pclk
  scan input, after the top's last hold repair at global route.
* The PHY window misses by about 2.4 ns on every pin at both corners. The early views carry each
  forwarded clock as an output of tx_clk, and this was not read further. The window is to be judged
  on the routed partition's views.
* clk_core skew is 101.6 ps at SS, 1.6 ps over the specification's 100 ps, and insertion 958 ps
  against 600 ps, for the reasons above. The early views carry about 40 ps more internal latency
  than a routed partition's, so the top's target moves when the routed views arrive.
* Not run: GDS, views, sign-off (not even the partial placement, grid and routing groups), IR drop,
  the per-port PHY table and flat timing.
