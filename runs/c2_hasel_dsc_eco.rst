c2: the top's clock groups balanced again on the routed layout
==============================================================

c2 is c1's routed top (``7_droute.odb``, the flow of eeb8824 up to detailed routing, on rel1's
partition) taken through the ECO rounds of 60e96c9 and the final stage, and measured by the flat
checks (``make RUN=c2 CHECK_THREADS=4 check-flat``). Its folder holds copies of c1's stages up to
detailed routing. Their stamps name the tree-stage script before 8887998, so make would have run
the tree stage again; the three rounds and the final stage were run with the flow's stage
commands (the same sessions that make runs, 6 threads), not through make. c2 is a trial of the
ECO change on a known layout; it was not signed off.

Why c1 missed the skew
----------------------

Flat at SS on c1 the ``clk_core`` skew was 100.5 ps (limit 100): the top's registers lay at
414.6 to 496.6 ps (median 431.4), the partitions' at 453.3 to 515.2 ps. By the root of the top's
register tree that each register hangs on (odb walk on c1's final database, latencies from the
flat check's sink list):

==================  =========  ============================  =============================
Group               Registers  Tree stage, placement (ps)    Routed, flat: min / median
==================  =========  ============================  =============================
clk_core_root_g0    2,056      454.1, no chain buffer        422.2 / 433.1
clk_core_root_g1    1,447      448.8, no chain buffer        414.6 / 426.6
clk_core_root_g2    220        454.5, 1 chain buffer         456.9 / 468.4
clk_core_root_g3    164        475.7, 2 chain buffers        456.6 / 491.8
==================  =========  ============================  =============================

The tree stage balanced the groups to 462.8 ps on placement estimates; routed, groups 0 and 1
came about 21 ps earlier than estimated and groups 2 and 3 about 12 ps later. The two earliest
sinks, ``u_lb_spine_port1/port_rd_data[28]`` and ``[29]``, are on group 1.

Fix
---

From b83d27c the first ECO round makes the group balance again on the routed layout's
parasitics, with the tree stage's own procedures: the target is the mean arrival at the four
partition pins plus the middle of the partition view's internal insertion, and a group whose
mean register arrival lies more than half a chain buffer (19 ps) before it gets chain buffers in
front of its root; chains are only lengthened. The first try made the buffers on the database
directly, and the round's slew repair then stopped with EST-0104 (inconsistent parasitics state);
from 4f0dbfb they go in by ``insert_buffer``. The flow's lines of the three rounds::

  eco: clk_core_root_g0 with 0 chain buffers, mean 435.7 ps, target 464.7 ps, 1 to add
  eco: clk_core_root_g1 with 0 chain buffers, mean 428.4 ps, target 464.7 ps, 1 to add
  eco: clk_core_root_g2 with 1 chain buffers, mean 469.6 ps, target 464.7 ps, 0 to add
  eco: clk_core_root_g3 with 2 chain buffers, mean 482.7 ps, target 464.7 ps, 0 to add
  eco: input has worst hold 0.7 ps, 10 slew and 0 capacitance misses, 2 clock groups to pad
  ...
  eco: clk_core_root_g0 with 0 chain buffers, mean 473.6 ps, target 464.3 ps, 0 to add     (round 2)
  eco: clk_core_root_g1 with 0 chain buffers, mean 465.8 ps, target 464.3 ps, 0 to add
  eco: input has worst hold 5.0 ps, 3 slew and 0 capacitance misses, 0 clock groups to pad
  ...
  eco: clk_core_root_g0 with 1 chain buffers, mean 473.5 ps, target 464.2 ps, 0 to add     (round 3)
  eco: input has worst hold 5.5 ps, 0 slew and 0 capacitance misses, 0 clock groups to pad
  eco: nothing to repair, input passed on as build/flow/c2/hasel_dsc/7_eco3.odb

Round 2 counted the new buffers as none, since ``insert_buffer`` appends a number to the names it
is given; from 60e96c9 the chain is found by walking up from the root (round 3 above). Round 2's
first session stopped after routing with a Tcl error, because the script was edited while the
session was reading it; it was run again unchanged. Round 1 inserted 56 hold buffers (c1: 12)
and round 2 13 (c1: 13): the registers moved later by one buffer lose hold margin towards those
that feed them. Every round routed with 0 markers.

Figures
-------

=========================================  =========================  =========================
Item (flat, both levels)                   c1                         c2
=========================================  =========================  =========================
clk_core skew / insertion, SS              100.5 / 515.2 ps (FAIL)    63.2 / 515.2 ps (PASS)
Top's registers, late latency, SS          414.6 to 496.6 ps          452.3 to 505.7 ps
Partitions' registers, late latency, SS    453.3 to 515.2 ps          452.0 to 515.2 ps
Earliest sink                              top, group 1               partition 1
Flat timing, setup / hold at SS            +1.5 / +5.6 ps             +1.5 / +5.6 ps
Flat timing, setup / hold at FF            +6.1 / +4.6 ps             +6.1 / +4.6 ps
clk_core setup / hold at SS (flat)         +13.4 / +13.2 ps           +13.4 / +13.2 ps
PHY table, SS / FF                         4 of 4 ports, both         4 of 4 ports, both
tx_clk skew / insertion, SS                53.9 / 206.8 ps            53.9 / 206.8 ps
=========================================  =========================  =========================

The skew is now the partitions' own spread across the four pins; the top's registers lie inside
it.

A trial for the window's margin
-------------------------------

The design review's remark B7 asks 2 ps a side of the PHY window at SS and FF; c1's sign-off
gives +1.5 ps of setup at SS (port 3). On c1's final database, timed as sign-off times the top
(the partitions' views, one corner a session), each band's forwarded-clock inverter was swapped
in the session, not in the layout, and the worst setup / hold of each port read again:

=====================  ==========================  ==========================  ==========================
Inverter               SS, ports 0..3 setup        SS hold (worst)             TT / FF setup (worst)
=====================  ==========================  ==========================  ==========================
INVx2 (RTL)            1.83, 2.17, 2.12, 1.46      5.61                        3.82 / 6.10
INVx1                  2.22, 2.55, 2.51, 1.86      5.22                        4.11 / 6.34
INVx3                  1.50, 1.84, 1.79, 1.13      5.82                        3.57 / 5.91
=====================  ==========================  ==========================  ==========================

INVx1 moves the forwarded edge by 0.4 ps, which leaves port 3 at +1.86 ps; it was not applied,
and B7 stays open.

This reading does not hold. The same swap on rel2's routed top (release 1.1), timed
flat with the generated clocks traced again after the swap (``make trial-forwarded``), moves
the edge by about 1.9 ps at SS: port 3 goes to +3.4 ps of setup and +3.0 ps of hold (run record
*rel2: release 1.1*). Without that step a swap on the forwarded clock's path does not reach the
window at all on the flat stand-in, so the session above most likely read a stale source latency
of the generated clocks.
