r9: the partition routed with the new output stage and its own clk_core tree
==============================================================================

r9 is the partition on the RTL of 637de8c: the PHY pins from SLVT scan flops at the pins, the
forwarded clock through INVx2 and HB3xp67 on the stage's own leaf, synthesis that keeps registers
with an equal twin apart, and the test_mode net buffered. It was placed with the flow of 637de8c
and taken from the tree stage on with that of c5c1b2c, which adds the partition's own clk_core
tree. ``make port_engine-views RUN=r9 THREADS=8``, then ``port_engine-gds port_engine-reports``.

.. image:: r9_port_engine_route.png

Stages
------

=============  ==========  ==========  ===========  ======================================
Stage          Setup (ps)  Hold (ps)   Cells        Note
=============  ==========  ==========  ===========  ======================================
placement      +4.8        -9.8        72,036       ideal clocks, 55% utilization
clock trees    +0.1        +8.8        74,664       57%; SLVT 17.8%
global route   +1.7        +10.0       74,973       overflow 0 on every layer
routed, SS     -2.9        +3.0        74,973       both are the PHY window; clk_core +16.6
routed, FF     +3.0        +4.4        74,973       PHY window +3.0 / +8.8
=============  ==========  ==========  ===========  ======================================

Detailed routing left 0 violations after six passes (23,845 after the first, as on r6), and the
route repair stage found none of its listed edits and passed the database on.

The output stage
----------------

The final reports time the PHY window one corner a session on the flow's extraction, against the
partition's 22 ps. At SS 16 of 18 pins miss setup by up to 2.9 ps, and hold has 3.0 ps to spare;
at FF both pass (+3.0 and +8.8 ps)::

  phy_data[13] (output)                 268.38  271.23   -2.85 (VIOLATED)
  phy_data[4] (output)                  228.43  231.41    2.99 (MET)

Setup and hold together leave 0.1 ps at SS, as the chain sweep on r8 had said (0 to 3 ps for
every chain). The forwarded clock's falling edge sits 2.9 ps early, after routing added less
delay to the chain's two nets than the placed estimate. With r6's multiplexer the same check
missed by 46.9 ps of setup and 43.6 ps of hold at SS.

The 18 pin flops and the chain hang on ``u_phy_leaf``, whose clock reaches the flops between
180.5 and 182.3 ps and the chain at 180.3 ps (routed, SS).

Clock trees
-----------

The stage report of the routed partition at SS gives the clk_core tree's latest source latency at
263.9 ps (r6: 427.1 ps at the tree stage). The flat check measures insertion and skew once a top
is built on r9.

Electrical
----------

The final reports list no slew, capacitance or fanout violation at SS or FF. r6 had 7 pins on the
test_mode net up to 365.7 ps; the net now has a root buffer and one buffer for each of its three
groups of loads.

Not checked
-----------

Sign-off has run on r9's sources (bench 16 of 16, coverage and both mutant bars pass, run
r9_logic); its layout items are recorded in runs/signoff.csv once they finish. The clock gate
copies of this tree are LVT and SLVT, which the cell-mix check holds to RVT; the next run's tree
makes them RVT. The top has not yet been rebuilt on
r9 when this record was written.
