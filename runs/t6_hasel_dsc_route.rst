t6: the top on the routed partition's views
===========================================

t6 builds the top from committed files (``make RUN=t6 THREADS=6
PARTITION_VIEWS=<r5 views> hasel_dsc-final``, flow of 14700a2) around the views of the routed r5
partition, with the top's own clk_core trunk. The notch pins sit inside the die from the
floorplan on, and detailed routing ended with 0 markers without any patch. Placement took about
13 minutes, the tree 4, global route 14 and detailed route 35, at 6 threads. The GDS was merged
with the partition's by ``flow/gds.py`` outside make, because make's stamps mark the r5 partition
stale after later edits to shared stage scripts.

.. image:: t6_hasel_dsc_route.png

=========================================  ====================  =====================
Figure                                     t5b (r4 early views)  t6 (r5 views)
=========================================  ====================  =====================
Top cells, routed                          25,225                24,412
clk_core setup, routed, SS                 +51.9 ps              +23.9 ps
Hold, routed, FF                           -10.6 ps              -4.6 ps (scan inputs)
Hold buffers                               3,607                 3,052
Trunk at the partition pins, SS            486-494 ps            481-505 ps
clk_core skew / insertion, SS (all flops)  101.6 / 958.2 ps      120.2 / 854.1 ps
clk_core skew / insertion, FF (all flops)  80.4 / 595.4 ps       77.7 / 538.1 ps
Overflow / markers                         0 / 0                 0 / 0
=========================================  ====================  =====================

Sign-off's layout group on t6 (``--only placement,macros,grid,routing``) passed. Its timing group
first stopped because the partition had no view at TT, which has since been added.

What failed or was not checked
------------------------------

The PHY window reads -2,347 ps at the top, because the partition's Liberty view carries the
falling-edge flop's arc to the pins, which the partition's own constraints cut, and gives
``fwd_clk`` a negative arc of -681 ps from ``tx_clk``. The view of an output stage whose clock is
data is wrong here, so the window at the top can only be judged flat. In shift mode the same arc
reads -523 ps. The top's DRC, LVS, power and IR drop were not run.
