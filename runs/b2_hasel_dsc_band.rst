b2 and b3: the top with the band's output stages, through the tree stage
=========================================================================

b2 is the first build of the top with an output stage in the band under each partition (the
specification, *Output stage and forwarded clock*, *The stage in the top's band*), from synthesis
through the tree stage: ``make hasel_dsc-cts RUN=b2 THREADS=4`` with the partition's views of
the release run rel1 (the partition itself is unchanged). Its RTL had the chain INVx1 and
HB2xp67 from the what-if b1; the flow is that of 3165926. ``make band-timing RUN=b2`` timed the
tree stage's database at SS and FF, one corner a session, on estimated wires, with the partitions
by their Liberty views as sign-off times them. ``CHAIN=...`` re-timed it with other chain cells
in the same session, without saving anything.

.. image:: b2_hasel_dsc_band.png

The picture shows port 0's band under its partition: the port buffers in the lowest row (green),
the 18 flops in the two rows above (dark grey) with their scan taps (light blue), and the chain, the leaf
and its three delay buffers (purple) in the fourth row.

The tool's lines (``band_timing_slow.log``, ``band_timing_fast.log``, port 0; the other ports
gave the same figures)::

  band timing: stage checks, 0 problems
  band timing: slow, port 0: window setup -8.9 ps, hold 18.2 ps; leaf 136.9 to 156.2 ps, partition sinks 135.8 to 190.0 ps, tx_clk spread 54.1 ps; partition pins to flops setup 2272.0 ps, hold 54.6 ps
  band timing: fast, port 0: window setup 1.4 ps, hold 18.0 ps; leaf 71.7 to 82.0 ps, partition sinks 79.1 to 120.1 ps, tx_clk spread 48.4 ps; partition pins to flops setup 2319.3 ps, hold 42.6 ps
  band timing: fast, chain 22: 18 band flops after the partition's scan_out[22], scan_out[22] reached
  band: port 0 leaf at 156.2 ps (late, SS) with 3 delay buffers, 53.9 ps without

The built chain set the forwarded clock's edge too early at SS. Against b1 the scan flop's
clock-to-output is slower (56.2 ps for a rising pin, 53.6 ps for b1's plain flop) and the chain
is about 5 ps faster on its estimated wires than on b1's lumped loads. The chain was re-timed:

=====================  ==================  ==================
Chain                  SS setup / hold     FF setup / hold
=====================  ==================  ==================
INVx1, HB2xp67 (b2)    -8.9 / +18.2        +1.4 / +18.0
INVx1, HB3xp67         +5.2 / +2.1         +8.9 / +9.4
INVx2, HB3xp67         +3.3 / +4.9         +7.7 / +11.1
=====================  ==================  ==================

INVx2 and HB3xp67 is the more centred of the two that pass, and the RTL now carries it. The
timer gives back the whole 18.0 ps of the clock path up to the leaf as common path.

b3 is the same build from the RTL of 644474a (the chain INVx2 and HB3xp67), with 8 threads, again
through the tree stage. Its ``make band-timing RUN=b3`` gives every port the same figures::

  band timing: slow, chain as built, port 0: window setup 3.2 ps, hold 5.0 ps; leaf 137.2 to 156.5 ps, partition sinks 135.8 to 190.0 ps, tx_clk spread 54.1 ps; partition pins to flops setup 2272.3 ps, hold 54.3 ps
  band timing: fast, chain as built, port 0: window setup 7.7 ps, hold 11.2 ps; leaf 71.8 to 82.2 ps, partition sinks 79.1 to 120.1 ps, tx_clk spread 48.3 ps; partition pins to flops setup 2319.5 ps, hold 42.2 ps

Each transmit chain (22, 45, 68, 91) now runs through the partition's 425 flops and the band's
18, 443 in all, to its block ``scan_out``.

What failed or was not checked
------------------------------

* ``make check-floorplan-top`` on b2's placed database fails ``chains`` (100 of 104 complete,
  broken 22, 45, 68 and 91). The shared placement script joins each transmit ``scan_out`` to its
  partition's pin, and only the tree stage moves it to the end of the band's chain (104 of 104 on
  the tree stage's database). Mending it at placement needs a change to a script that the
  partition's stages read too. The same check also fails the partitions' keep-outs and the
  ``clk_core`` pin's side, as it does on rel1's placed database.
* The flops are fixed in place but not held: holding them made placement repair stop on
  ``scan_en`` and on the partition's scan output (RSZ-3006). Their output nets are held, and the
  stage check found the flops unchanged after the tree stage.
* Only four band rows lie under each partition, since the tapcells' halo takes the rest, so the
  chain and the leaf share the fourth row.
* After the tree stage the worst hold at FF is -68.6 ps on ``pclk`` scan inputs (``u_cfg_bcast``,
  ``u_error_sync``), behind one ``pclk`` tree delay buffer of 95 ps, against +8.9 ps on rel1.
  Hold repair had ended at +10.0 ps. Not looked into; the routed flow's ECO rounds have not run.
* b3's global-route stage was started and had not finished when this was recorded. Its hold
  repair found 1,323 endpoints with hold misses, the worst -656.1 ps at the scan enable of
  ``u_cfg_bcast/u_word_sync/held_data[20]``, where rel1's found 164 and none below +0.9 ps. The
  cause is not known yet; the tree stage's -68.6 ps on ``pclk`` scan inputs points the same way.
* Not run: detailed routing, shift mode, the routed window, the exception listing, sign-off.
