r4: port engine of the reduced RTL, through the clock trees
===========================================================

.. image:: r4_port_engine_cts.png
   :width: 600

The RTL of 4954df6 codes exactly as before (the bench and the unit benches pass bit for bit
against the model), but its coding pipeline, stream path and parameter copy were rebuilt for area:
the slices share more hardware, registers hold only the widths the algorithm needs, delay lines
replace per-slice stores, and wide enabled registers sit behind clock gates. It was synthesized,
floorplanned at 54%, placed and given its clock trees in ``build/flow/r4`` with the flow of
b5da7e5, at 6 threads and a lower priority beside r3's top. It was not routed in this session.

============================================  ===============  ===============
Figure                                        r3 (b16f19a)     r4 (4954df6)
============================================  ===============  ===============
synthesized cells                             106,392          73,038
without buffers and ties (the size check)     98,435           68,362
flops                                         14,380           12,864
core outline at 54% (um)                      185.17 x 148.23  162.76 x 130.14
placed standard cells                         107,360          74,833
clk_core setup WNS, placed, SS (ps)           -22.7            -2.5
clk_core setup WNS after the tree, SS (ps)    -78.8            +2.0
hold WNS after the tree (ps)                  +7.7             +6.3
clk_core insertion after the tree, SS (ps)    374.5-477.2      371.3-509.6
standard cells after the tree                 110,471          81,556
SLVT share after the tree                     16.4%            16.3%
============================================  ===============  ===============

The size check of the sign-off command passes on this netlist (``--only size``: 68,362 cells
without buffers and ties, at most 84,000). The worst placed path runs into the history's valid
flags (``u_code/u_history/entry_valid[0][1]``, -2.5 ps), and after the tree into the ingress
pixel register (``u_ingress/px_rgb_n[26]``, +2.0 ps). The in_valid budget of half the period was
in place from the start of this run.

The clock tree is wider than r3's: the clock gates grew from 45 to 144 and add gated branches, and
clk_core's skew rose from 103 to 138 ps, against the 100 ps target. The latest flops sit behind the
parameter copy's and the history's gates. Figures are from the flow's own sessions with estimated
wires, so they only show that this RTL is no slower than r3's. Not run: routing, GDS, views, the
top with these partitions, sign-off.