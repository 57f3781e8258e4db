t9: the top on r9, flat
=======================

t9 is the top at 637de8c on the views of the routed partition r9, in the same build folder
(``make hasel_dsc-final RUN=r9 ECO=0 THREADS=8``), with the SLVT clock trunk and without the ECO
rounds. It routed to 0 markers with no overflow. Flat timing then read both levels' netlists and
the flow's parasitics (``make RUN=r9 check-flat``).

.. image:: t9_hasel_dsc_route.png

PHY window
----------

At SS, 68 of the 72 data and control pins hold the 25 ps window; ``phy<p>_data[13]`` of every
port misses setup by 0.3 to 0.4 ps, and hold has at least 4.0 ps::

  fwd_clk0               -0.4        -0.4        1       4.2         0.0        0
  phy0_data[13]      -33.6     40.8     -0.4      6.9    638.3    687.5  FAIL

On t7d with r6's multiplexer stage the same table gave -45.2 ps of setup and -42.2 ps of hold.
The forwarded clock's falling edge sits about 2 ps early against the middle of the pins' window,
as on the partition alone. The PHY's own setup and hold at the rising edge keep at least 638.3 and
684.7 ps.

clk_core across the die
-----------------------

=========  ======  ===========  ========  ==============  ===================
Clock      Flops   Insertion    Skew      Limits          t7d with r6
=========  ======  ===========  ========  ==============  ===================
clk_core   53,943  631.8 ps     118.1 ps  600 / 100 ps    885.6 / 139.0 ps
tx_clk0    454     195.3 ps     36.8 ps   350 / 80 ps     193.8 / 30.0 ps
=========  ======  ===========  ========  ==============  ===================

clk_core setup and hold pass flat at SS (+18.2 and +21.7 ps).

Not checked
-----------

No ECO round ran, and the top's own final reports, which time the partitions by their views,
show hold misses of up to 8.7 ps at SS and 5.5 ps at FF on scan inputs; the ECO rounds of the
default chain repair those. The fast corner's flat check had not finished when this record was
written; it then read all 4 ports in the window at FF (+4.7 / +10.7 ps) and hold misses of 5.6 ps
on 4 clk_core scan inputs and 0.5 ps on one clk_pix input, which the ECO rounds are for. No
sign-off has run on t9.
