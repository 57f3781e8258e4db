r8: the new PHY output stage on the placed partition
=====================================================

r8 is the partition at 4a8f0c2's synthesis script (twins kept apart) with the output stage of
f0241dc: every PHY pin from an SLVT scan flop at the pin, the forwarded clock from five SLVT
inverters, and the test_mode net buffered. It was placed once (flow of 37e38d9, 8 threads) and
used to try the clock-tree stage three ways. It is not routed; r9 carries the result.

Before it, r7 took the first redesign, a NAND-only multiplexer with two select drivers, through
synthesis and into placement. It was stopped there, once the estimate in the plan
(*Output stage and forwarded clock*) showed that no multiplexer stage holds the window, and its
place stage failed on a flow script that changed under it (``invalid command name
"nv(STAGE_OUT)"``). Two restarts of r8's placement fixed the flow: the scan tap buffers first
stopped on a dont_touch net (``ODB-0373 Attempt to connect iterm to dont_touch net
phy_ctrl[0]_stage``), and on the first tree the dont_touch pin flops stopped hold repair on their
scan inputs (``RSZ-3009 insert_buffer failed on drvr_pin 'u_stream/u_rb_a/word1\[4\]$_DFF_P_/QN'``,
hold left at -29.1 ps).

Placement
---------

``worst slack max 5.55``, ``worst slack min -9.83`` (before the tree), 72,045 cells at 55%,
SLVT 18.0%.

The leaf of the output stage
----------------------------

The tree builder clustered the 18 pin flops with other transmit flops. The flow then joined the
chain to the leaf of most flops and moved the others onto it, but that leaf reached the flops
over up to 12.5 ps of wire with a 63 ps edge:

::

   26.8   53.0   57.5  169.3 ^ clkbuf_leaf_9_tx_clk_regs/Y (BUFx8_ASAP7_75t_L)
          62.9   12.5  181.8 ^ u_stream/u_tx/u_outstage/g_pin[1].u_flop/CLK (SDFHx1_ASAP7_75t_SL)
    2.0   33.0   62.3  244.1 ^ u_stream/u_tx/u_outstage/g_pin[1].u_flop/QN (SDFHx1_ASAP7_75t_SL)
   ...
                      -23.1   slack (VIOLATED)

The stage now gets a leaf buffer of its own (``u_phy_leaf``), fed where the builder's leaf of most
flops is fed, with only the 18 flops and the chain on it. On the same tree, with estimated wires
at SS and the partition's 22 ps, the window went from -23.1 ps setup and +14.6 ps hold to
-17.4 ps and +18.0 ps, and the flops' clock arrivals lie within 1.1 ps of each other and of the
chain (164.8 to 165.9 ps, r8c).

The chain
---------

With the own leaf the five inverters came out 17 ps early. Each chain below replaced them in the
same database, legalized, and was timed at SS and FF on estimated wires (ps, against 22 ps):

=========================================  ===============  ===============
Chain                                      SS setup / hold  FF setup / hold
=========================================  ===============  ===============
five inverters (two INVx1, three INVxp67)  -16.8 / +16.9    -3.0 / +15.0
INVx1 and HB2xp67                          -12.8 / +15.5    -1.8 / +15.2
INVx2 and HB3xp67                          -0.9 / +2.4      +4.5 / +8.4
INVx1 and HB3xp67                          +1.1 / -0.4      +5.7 / +6.6
INVx3 and HB3xp67                          -1.6 / +3.4      +4.1 / +8.8
INVx1, three inverters and HB2xp67         -0.8 / +0.3      +4.9 / +6.7
INVx1 and HB4xp67                          +16.4 / -17.9    +14.0 / -2.8
=========================================  ===============  ===============

An inverter between each flop and its port buffer, to even out the flop's slower rising output,
was tried with three chains and left setup and hold together at -3.9 to +0.3 ps, no wider. The
RTL now has INVx2 and HB3xp67 (637de8c), which r9 takes from synthesis.

The partition's own clk_core tree
---------------------------------

r8c ran the whole tree stage of the merged flow (the partition's own clk_core tree, the stage's
own leaf) on r8's placement at 4 threads: ``worst slack max 0.28``, ``worst slack min 10.03``,
TNS 0, 74,588 cells at 57%. The clk_core network latency at SS lies between 230.3 and 288.1 ps
(57.8 ps of skew over every register, OpenSTA's report with estimated wires), where r6's tree
stage had reached 427.1 ps.

Not checked
-----------

r8 was not routed, so no figure here has extracted wires, and the chain's choice rests on
estimated wires. The tx_clk tree's skew was not measured on r8.
