r10: the partition with the forwarded clock's inverter resized
================================================================

r10 is the partition on the RTL of 478a6a7, built whole in a fresh folder by ``make
port_engine-views port_engine-gds RUN=r10 THREADS=8`` with the flow of the same commit. It differs
from r9 in two places: the forwarded clock's chain starts with INVx1 in place of INVx2, and the
partition's clk_core tree has the RVT clock-gate copies that the flow builds since c5c1b2c's
successors (r9's were LVT and SLVT). The partition's PHY window is 23 ps of the top's 25 ps from
this commit on (22 ps before); the top took 0.6 ps of setup and 2.0 ps of hold of it on t9, flat
against the partition alone.

.. image:: r10_port_engine_route.png

Stages
------

=============  ==========  ==========  ===========  ======================================
Stage          Setup (ps)  Hold (ps)   Cells        Note
=============  ==========  ==========  ===========  ======================================
placement      -2.8        -9.7        73,507       ideal clocks
clock trees    +0.9        +9.8        74,724       57%; SLVT 17.5%
global route   -1.5        +10.0       ..           overflow 0 on every layer
routed, SS     +0.9        +1.0        74,929       both are the PHY window; clk_core +13.4
routed, FF     +5.6        +4.6        74,929       PHY window +5.6 / +8.1; clk_core hold +4.6
=============  ==========  ==========  ===========  ======================================

Detailed routing left 0 violations after seven passes (23,317 after the first), and the route
repair stage passed the database on.

The output stage
----------------

The final reports time the PHY window one corner a session on the flow's extraction, against the
partition's 23 ps. Every pin passes at SS and at FF::

  phy_data[13] (output)                 264.94  264.01    0.93 (MET)      SS setup
  phy_data[4] (output)                  225.12  226.16    1.04 (MET)      SS hold
  phy_data[13] (output)                 161.06  155.46    5.61 (MET)      FF setup
  phy_data[8] (output)                  125.10  133.22    8.11 (MET)      FF hold

Against r9 (-2.85 / +2.99 ps at SS, 22 ps) the forwarded clock's edge moved 2.8 ps later with the
smaller inverter, as r8's placed chain table had given (INVx1 against INVx2: +2.0 / -2.8 ps).
Setup and hold together leave 2.0 ps at SS, that is 0.0 ps against the former 22 ps: the window
is centred, and the flop's slower rising output and the derates on the two port buffers take the
rest.

Sign-off and the top
--------------------

The whole sign-off of r10 and the top built on it in the same folder are recorded in
runs/signoff.csv and the top's record when they finish.
