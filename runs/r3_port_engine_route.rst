r3: port engine routed
======================

.. image:: r3_port_engine_route.png
   :width: 600

The partition was synthesized from the RTL of b16f19a (22 core scan chains and one transmit
chain), placed, given its clock trees, routed and streamed to GDS in ``build/flow/r3``. The
commits that followed (6b8ed0a and e013ab9) change ``apb_regs`` and ``sync_pulse``, which the
partition does not instantiate, so the later stages were run with ``make -o`` on r3's own
netlist rather than synthesizing again. The picture shows the routed block with its flops
(dark), clock buffers (violet) and the two rate buffers at the south edge.

Timing below is from the final stage's reports, one mode and one corner a session, on the
parasitics that ``extract_parasitics`` wrote with the kit's rules. The core clock meets at both
corners. What fails is the PHY window and a few scan-input hold checks.

====================================  =============  =============  ================
Figure                                Placed         Clock trees    Routed (6_final)
====================================  =============  =============  ================
standard cells (no fill or taps)      107,360        110,471        110,754
clk_core setup WNS, SS (ps)           -22.7          -78.8          +17.5
setup TNS, SS (ps)                    -288           -4,097         -807 (PHY pins)
hold WNS, SS / FF (ps)                -4.3 (none     +7.7           -15.1 / -4.0 (scan
                                      repaired)                     inputs), PHY below
clk_core insertion, SS (ps)           ideal          374.5-477.2    337.8-440.2
clk_core insertion, FF (ps)           ideal          199.0-251.3    180.2-240.6
tx_clk insertion, SS (ps)             ideal          226.5-333.5    237.5-375.5
tx_clk insertion, FF (ps)             ideal          111.4-173.7    114.8-204.9
global route overflow                                               0 (M2 55% used)
detailed route markers                                              0
SLVT share                            16.4%          16.4%          17.6%
====================================  =============  =============  ================

The placed, tree and global-route figures were read from the flow's own sessions (scan enable
free, both corners loaded, estimated parasitics); the routed ones in sign-off's setting.

Clock trees
-----------

Both trees were built from RVT buffers with clock wires estimated on M5. The rate buffers' clock
pins were taken off the nets before the tree builder ran and hung on the nearest register leaf
afterwards. The 38 select pins of the output multiplexers were also taken off, because the tree
builder made a 19-sink macro tree of them, and put back on the tx_clk root net. Their arrivals
spread 79.5 to 92.0 ps at SS after routing. A first attempt at a select buffer of their own was
stopped: ``insert_buffer`` only moves load pins inside one module, so the buffer served the
forwarded clock's multiplexer alone.

The clk_core skew of 102 ps and the late end of both trees come from gated branches. The
latest clk_core flops sit behind the parameter-shadow clock gates of ``pe_cfg``
(``u_cfg/g_word[6].g_stored.shadow[0]``), and the latest tx_clk sink is a rate-buffer read
address flop (``u_rb_a/mem_raddr[3]``, 375.5 ps), over the 350 ps insertion target and the 80 ps
skew target.

The core interfaces
-------------------

At the tree stage every clk_core miss started at ``in_valid`` and ended in ``u_ingress``::

    u_ingress/y[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R) 1436.82 1515.59  -78.78 (VIOLATED)

The port budget counts from the mean clock arrival, and the capturing flops sit early in the
tree. ``in_valid`` is driven from the top's FIFO head register, so the constraints now give it
half the period, as the sign-off configuration does. Placement, the tree stage and the
global-route repair of r3 ran with the old 60% budget; the routed reports read the new one, and
the worst clk_core endpoint is now inside the history search (+17.5 ps).

PHY window
----------

Every PHY pin misses the partition's window on both sides at both corners::

    phy_ctrl[1] (output)                  188.88  260.54  -71.66 (VIOLATED)   setup, SS
    phy_data[0] (output)                  221.26  165.66  -55.60 (VIOLATED)   hold, SS

Data and forwarded clock leave through the same select arc, but the 5% derate counts the
shared path from the tx_clk pin through the multiplexer and the output buffer late on one side
and early on the other, with no reconvergence credit, because the clock is the data. The data
multiplexer also rises or falls while ``fwd_clk`` always falls at that edge, and the two arcs
of the AO222 differ. The inverted window (setup needs the data before 188.9 ps, hold after
221.3 ps) shows that no placement of these cells meets it as the check is written. This is left
to the specification. In shift mode the pins also move at the falling select edge, because the
two flops of a pin are neighbours in the chain, and the shift constraints give them 5 ns against
the rising edge only (-370.7 ps at SS).

Sign-off
--------

Sign-off was run once on r3's routed partition, from a snapshot of the flow; its own record has
the verdict. Lock, design, placement, grid, equivalence, LVS, macros, bench, parasitics, corners,
coverage, DRC, constrained, sdc and gate-level simulation passed. Besides the PHY window and
the scan-input hold above (-12.4 ps there, ``scan_in[9]`` to ``u_entropy/word[4][39]/SI``), it
failed on:

* electrical: 35 pins over the 0.32 ns slew limit at SS, the worst ``u_stream/u_tx/line[0]/SI``
  at 415 ps;
* clocks: clock-pin slew at TT up to 173.7 ps at ``u_stream/u_rb_a/mem_raddr[3]/CLK`` (59 pins
  over 60 ps). That flop shares the leaf on which the rate buffer's read clock pin was hung,
  27 um from its buffer, which is also why it is the latest tx_clk sink. The memory clock pins
  need buffers of their own rather than the nearest leaf;
* exceptions: the false path of the falling select edge matched no path in any mode and has
  been taken out of the partition's constraints;
* structure and crossings, both fixed in the sign-off configuration since.

The PHY window is kept as specified. The shared path from the tx_clk pin to the PHY pins is
about 230 ps at SS, so the 5% derates open a spread of about 23 ps between data and forwarded
clock before any mismatch; the AO222's rise and fall arcs and the output buffers that
``buffer_ports`` adds (40-60 ps each) take the rest. The shift-mode miss is to be removed in the
RTL by holding the select low in test mode, so that the pins change on the rising edge only.

What failed or went unchecked
-----------------------------

* The first detailed route stopped at once (``DRT-0509``, deprecated layer options); the second
  routed in seven passes, from 31,881 markers to none, in about an hour at 8 threads.
* The first final stage stopped at ``DPL-0050``: the fillers must cover every flavour's implant.
* Two scan-input hold checks miss after extraction (-15.1 ps at SS on
  ``u_stream/u_entropy/word[4][39]``, -4.5 ps on ``u_stream/u_rb_a/written[35]``). The
  10 ps hold margin of the repair was not enough against extracted wires. No ECO was run.
* The cell counts of the final reports counted fillers; the report now leaves out fillers, taps
  and decaps, and the figures above were taken from the global-route stage.
* The shift-mode reports of the flow leave the registers behind clock gates untimed: with the
  gate's test enable held at 1, OpenSTA passes no rising edge through the ICG cell. Sign-off
  times them, so the flow's shift figures cover the ungated registers only.
* Not run by the flow: the output multiplexers' select-before-data check and the per-port table
  from flat timing. Sign-off has a record of its own.
