b1: the output stage in the top's band, a what-if on rel1
=========================================================

Sign-off times the top with each partition as its Liberty view, and through the view the PHY pins
miss their window on rel1 (-9.8 / -11.1 ps at SS), because the view's arcs carry the partition's
``tx_clk`` tree to the stage's leaf and the top's derates on them get no common-path credit (the
specification, *Output stage and forwarded clock*, *Through the partition's view*). b1 asks what
the same stage would give in the top's band, where the top's own cells make the clock path and
the timer credits the common part.

``make trial-band RUN=rel1`` reads rel1's routed top read-only and adds, for port 0 alone, a leaf
buffer (BUFx12, LVT) on ``tx_clk0``, the 18 pin flops (DFFHQNx1, SLVT) and the forwarded clock's
chain beside the existing port buffers, which then take them instead of the partition's pins. The
partition's pins feed the new flops, one ``tx_clk`` cycle before the pins. The routed nets keep
rel1's extracted parasitics; the new nets get lumped loads (6 fF on the leaf, 0.5 fF on each
other net) and no routing. The constraints are the top's ``func`` constraints, unchanged, and
each corner is timed in a session of its own. Port 1, left as it is, is the reference.

=================================  ===============  ===============  ===============
Window slack at the block pins     Chain            SS setup / hold  FF setup / hold
=================================  ===============  ===============  ===============
Port 1, stage in the partition     INVx1, HB3xp67   -9.8 / -11.1     -1.2 / +1.1
Port 0, stage in the band          INVx1, HB3xp67   +15.7 / -6.4     +15.5 / +4.8
Port 0, stage in the band          INVx1, HB2xp67   +1.5 / +9.8      +7.9 / +13.4
=================================  ===============  ===============  ===============

In the band, setup and hold together leave 9.3 to 11.3 ps at SS, against -20.9 ps through the view
and +2.0 ps in the partition's own check against its 23 ps. The chain of the partition sets the
forwarded clock's edge too late once the partition's port buffer and boundary wire are gone from
the data side, and the shorter delay cell (HB2xp67) brings every pin inside the window at SS and
FF, with 1.5 ps to spare on the setup side at SS. The worst setup path at SS with HB2xp67::

    12.5   12.5 ^ tx_clk0 (in)
    38.1   50.6 ^ u_band_leaf/Y (BUFx12_ASAP7_75t_L)
     0.0   50.6 ^ u_band_flop_data_9/CLK (DFFHQNx1_ASAP7_75t_SL)
    53.6  104.2 ^ u_band_flop_data_9/QN (DFFHQNx1_ASAP7_75t_SL)
    28.9  133.1 ^ u_outbuf_phy0_data_9/Y (BUFx4f_ASAP7_75t_SL)
     1.4  134.5 ^ phy0_data[9] (out)
          134.5   data arrival time

     0.0    0.0   clock fwd_clk0 (fall edge)
    10.8   10.8 ^ tx_clk0 (in)
    33.2   43.9 ^ u_band_leaf/Y (BUFx12_ASAP7_75t_L)
     8.1   52.0 v u_band_fwd_INVx1/Y (INVx1_ASAP7_75t_SL)
    33.2   85.2 v u_band_fwd_HB2xp67/Y (HB2xp67_ASAP7_75t_SL)
    26.1  111.3 v u_outbuf_fwd_clk0/Y (BUFx4f_ASAP7_75t_SL)
     1.1  112.4 v fwd_clk0 (out)
    -8.0  104.4   clock uncertainty
     6.7  111.0   clock reconvergence pessimism
    25.0  136.0   output external delay
            1.5   slack (MET)

The partition's pins reach the new flops with +2,197.9 ps of setup and +147.4 ps of hold at SS,
and +88.5 ps of hold at FF.

What b1 leaves out
------------------

* The new cells are placed beside the port buffers without legalization, and their nets are not
  routed; the lumped loads stand for the few microns of wire in the band.
* The leaf is driven straight from the ``tx_clk0`` pin, about 45 ps at SS, while the partition's
  ``tx_clk`` flops clock at 146 to 195 ps. A built stage needs about 110 ps of buffers before the
  leaf to keep ``tx_clk``'s skew within 80 ps. They are common to data and forwarded clock, so
  they leave the window as it is, but they take the same from the hold of the partition's pins
  into the new flops.
* Only port 0 was changed, and only in ``func``; the scan chains, the shift mode, the bench and
  the extra cycle of the pins' latency were not looked at.
