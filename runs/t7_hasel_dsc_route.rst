t7: the top on r6 with PHY port buffers, stopped in detailed route
==================================================================

t7 is the top at 12c0179 built by ``make`` in the clean clone that built r6, on r6's views. It
carries the changes that t6's sign-off asked for: a band of eight rows under the partitions with
one BUFx4f port buffer per PHY output, centred under its partition pin (die 696.33 x 279.18 um,
2.16 um taller than t6); test_mode buffered by script and held from repair; the tree's leaf
buffers moved among their registers; a 320 ps slew limit on the whole design; and the parameter
word's zero bits tied at the top.

=======================================  ==================  ==================
Figure (SS)                              t6                  t7
=======================================  ==================  ==================
Setup / hold, placement                  +155.9 / -39.1 ps   +180.1 / -39.1 ps
Setup / hold, clock trees                +68.6 / +6.7 ps     +127.5 / +7.9 ps
Setup / hold, global route               +7.0 / +9.7 ps      +108.9 / +9.2 ps
Slew or capacitance misses, groute       18                  0
Cells, global route                      24,412              25,349
=======================================  ==================  ==================

Detailed route stopped after its first pass (5,222 markers) with ``DRT-0206 checkConnectivity
error``: every pin on the notch's south edge (the pixel ports 2 and 3, clk_pix and rst_pix_n)
was left unconnected. The band moved the notch up by 2.16 um, which is not a multiple of the
0.192 um grid that the M4 and M6 tracks share, so those pins no longer sat on the track phase
that t6 routed with. The floorplan now lowers each south-edge pin onto t6's phase.

t7b, the rebuild from the floorplan at 54ab8d3, routed to 0 markers (988 after the first pass,
then 579, 19 and 0). Its final reports at SS give clk_core setup +127.3 ps and the PHY pins
-12.9 ps through r6's views; at FF line-buffer scan inputs miss hold by up to 7.8 ps
(u_lb3 pixel scan input), and 20 pins are over 320 ps of slew at SS on routed wires (worst
u_apb_regs/_6491_/A, 391.2 ps). Its GDS, views and sign-off had not run when this was written.
