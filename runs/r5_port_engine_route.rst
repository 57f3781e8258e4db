r5: the port engine on the output stage with select gates, to GDS
=================================================================

r5 takes the partition's RTL of 507ed89 through the whole flow: ORFS synthesis with register
arrays mapped word by word, the outline held at r4's 162.76 x 130.14 um core, scan, LVT clock
trees, routing, fill, GDS and views, with the flow of e857030 (``make RUN=r5 THREADS=8
port_engine-final``; views and final reports run stage by stage with the same commands after the
top's stage scripts changed). Placement took 23 minutes, the tree 17, global route 32, detailed
route 42.

.. image:: r5_port_engine_route.png

The output stage sits in the strip between the two rate buffers at the south edge: each PHY pin's
multiplexer in the first row above it, its AND and NAND select gates in the next two, and the
select driver in the fourth.

What changed against r3
-----------------------

* The output stage has select gates of its own per pin, a test-mode enable, one select driver and
  no port buffers on the PHY pins.
* Memory clock pins hang on copies of their leaf's buffer, fed from the leaf buffer's input.
* Clock buffers are LVT, the tree is built without dummy loads, and repair keeps 20% slew and 10%
  capacitance margin.
* Synthesis maps register arrays word by word, so the netlist keeps the RTL's register names.

==========================================  =================  =================
Figure (SS unless noted)                    r3                 r5
==========================================  =================  =================
Synthesized cells                           106,392            72,331
Routed cells                                110,754            76,036
clk_core setup, routed (final reports)      +17.5 ps           +2.9 ps
clk_core insertion / skew                   338-440 / 102 ps   266-396 / 130 ps
tx_clk insertion / skew                     237-376 / 138 ps   137-200 / 63 ps
Output stage select arrivals                ..                 75.6-79.6 ps
PHY window, setup / hold (sign-off)         -71.7 / -55.6 ps   -48.1 / -41.0 ps
PHY pins in shift (sign-off)                -373.7 ps          +4.46 ns
Clock-pin slew at TT (sign-off)             173.7 ps           51.2 ps
Pins over 320 ps of slew                    35                 6 (321.9 ps)
Power, workload run (TT)                    42.0 mW            32.7 mW
Static IR drop, VDD                         0.36%              0.67%
==========================================  =================  =================

The insertion figures come from the final reports' tree files at SS and include every register
and memory clock pin; sign-off's own clock check, which reads the registers' spread about their
mean, gives 82.5 ps of skew and 329 ps of latency and passes.

What failed or was not checked
------------------------------

The PHY window misses at every corner by 13 to 48 ps, which is the subject of the output stage
section of the plan. The flow's stage stamps include the shared stage scripts, so the top's later
edits to them mark r5 stale for make, although they change nothing at the partition level. The
flat checks and the per-port table were not run on r5, since no top has been built on its views
yet.
