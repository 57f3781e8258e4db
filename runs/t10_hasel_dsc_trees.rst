t10a to t10e: the top's clk_core tree on r9's views
====================================================

Trials of the top's tree stage before the top was built on r10. t10a is the top at 217c9b9 (the
clk_core pin on the south edge, in the channel between partitions 1 and 2) on r9's views, run to
its tree stage by ``make hasel_dsc-cts RUN=t10a PARTITION_VIEWS=build/flow/r9/port_engine
THREADS=6``. t10b to t10e ran the tree stage alone (``flow/cts.tcl`` at 4 threads) on t10a's
placed database, each with one change to ``flow/trunk.tcl``. The figures are the stage's own, at
SS on the flow's estimated wires (clock nets on M5).

Why
---

Flat on t9 (west pin) clk_core reached 631.8 ps of insertion and 118.1 ps of skew. The
partitions' flops spanned 554.9 to 613.5 ps, the top's own 513.7 to 631.8 ps: the earliest were
``u_lb2`` registers on a register tap, the latest ``u_fifo1`` registers behind their head gate,
whose registers alone spread from 555 to 632 ps. The trunk from the west pin reached the
partition pins at 313.7 ps at the tree stage.

Runs
----

=====  ===============================================  ===============  ================
Run    Change at the tree stage                         Partition pins   Latest gate mean
=====  ===============================================  ===============  ================
t10a   none (south pin)                                 240.6 ps         534.3 ps
t10b   gates ICGx1 to ICGx4, gate taps on the leg       242.6 ps         537.2 ps
t10c   t10b, gate taps moved to their gates' middle     262.9 ps         541.4 ps
t10d   each gate as copies among its registers          240.6 ps         544.9 ps
=====  ===============================================  ===============  ================

The top target (the partition pins plus the middle of the partition's internal insertion from
its view) was 469.7 ps on t10a. None of t10b to t10d moved the latest gated registers towards it:
their spread lies in the tree builder's trees from the taps on the spine to sinks 100 to 200 um
away in the west leg and the notch's corner. t10e replaced the builder's trees for the top's
clk_core registers by a tree of our own, one per partition pin, built as the partition's (leaf
buffers and gate copies among their registers, regions, quadrant nodes, trim towards the median),
rooted at the pin's tap; the group roots came out at 453.3 to 466.4 ps against a target of
470.1 ps.

Register arrivals of the top's 3,887 clk_core flops, same session for both, with the flow's clock
wire model:

=====  ========  ========  ========  ========  ========
Run    Earliest  5%        Median    95%       Latest
=====  ========  ========  ========  ========  ========
t10a   450.8     454.2     493.7     533.1     537.9
t10e   445.6     453.1     458.3     493.0     509.0
=====  ========  ========  ========  ========  ========

The partitions' flops lie at about 443 to 497 ps in the same terms (pin arrival and the view's
internal insertion), so t10e's estimate puts the whole die within about 66 ps, against about 95
ps for t10a. t10e's tree is the flow's from d66df80 on; the other changes were left out.

Not checked
-----------

These are tree-stage estimates on r9's views; no trial was routed. The routed figures are those of
the top built on r10 (t10, same folder as r10).
