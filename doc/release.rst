Release 1.0
===========

Release 1.0 hands over ``hasel_dsc``, the four-port, eight-slice DSC encoder,
as one hard macro with four copies of the hardened partition ``port_engine``
inside, built in ASAP7 at 900 MHz. Every figure in this note comes from the
release run rel1, made from commit fb54e33. The release commit, tagged
``v1.0``, adds the documents of this note, the abstract script that writes
the top's LEF with its obstructions fitted to the outline, and a fix to the
top's ECO stage: a round with nothing to repair now dates its output, so a
later make does not run that round again. Neither changes a database.

**The partition is signed off; the block is not.** The partition's sign-off
run ended SIGNOFF PASS. The top's ended SIGNOFF OPEN: 28 checks passed, and
slack is open on the one item that stands on the project's pending list, the
PHY pins' window timed through the partition's Liberty view (Known
limitations). Flat timing across both levels, the project's own check,
holds every PHY pin within the window at SS and FF.


Release run
-----------

The release run rebuilt both levels from a clean clone of fb54e33 with an
empty build folder, by ``make -j2 signoff RUN=rel1 THREADS=8 SIGNOFF_JOBS=6
CHECK_THREADS=4``: synthesis to GDS of the partition, its views and its
sign-off beside the top's build, the top with the ECO rounds of make's default
chain, the top's sign-off, the project's checks and the hand-off views. The
sign-off runs are the ordinary ones; with ``--release`` the sign-off command
would fail the top on its open item. The run started at 15:32. The top's
sign-off, started at 19:30, was stopped in its DRC item when every job on
the machine was stopped, and was run again alone on the same build folder
and commit, with 10 sign-off cores, from 21:39 to 22:54. The partition's
sign-off took 59 minutes beside the top's build, and the top's 75 minutes
(records under runs/, rel1_*).

=======================================  =====================================
Item                                     Release run rel1
=======================================  =====================================
Commit of the figures                    fb54e33
Partition sign-off                       SIGNOFF PASS, 28 checks
Top sign-off                             SIGNOFF OPEN, 28 checks passed, slack open
Project checks (``make checks``)         every check passes
=======================================  =====================================

With the thread count pinned, rel1 repeated the routed databases of the
earlier runs r10 (partition) and t10 (top) from the same stage inputs: the
netlists have the same digests.


Figures
-------

=============================================  ===================  ==========================================
Figure                                         Target               rel1
=============================================  ===================  ==========================================
Sustained pixel rate, slowest port             510 Mpx/s            510 Mpx/s (bench, both levels' runs)
Partition setup and hold, sign-off             0, both modes        pass; worst +0.9 / +1.0 ps at SS (PHY window, 23 ps share)
Top setup and hold, sign-off                   0, both modes        open: the 72 PHY pins through the partition's view, -9.8 / -11.1 ps at SS; every other check passes
Flat timing across both levels                 0, SS and FF         pass; clk_core +13.4 ps setup at SS, +2.3 ps hold at FF
PHY window, every port, flat                   within 25 ps         72 of 72 pins; +2.1 / +1.1 ps at SS, +6.4 / +9.0 ps at FF
PHY setup / hold at the rising edge, flat      500 ps each          at least 642.4 / 682.5 ps left at SS
``clk_core`` skew and insertion, SS, flat      100 ps, 600 ps       85.7 ps, 513.1 ps
``tx_clk`` skew and insertion, SS, flat        80 ps, 350 ps        51.1 ps, 205.0 ps
``clk_core`` insertion, nominal mean           (reported)           444.8 / 361.8 / 318.5 ps at SS / TT / FF
Static IR drop, worst rail                     1.0% + 2.0%          partition 0.67%, top 1.11% (VDD); block 1.73% at most
Power on the workload run, TT                  (reported)           212.82 mW the block, 35.13 mW a partition
DRC and LVS                                    clean                pass at both levels
SLVT share                                     32% at most          17.5% partition, 16.3% top
Scan                                           700 flops a chain    23 + 104 chains flush, at most 568 flops
=============================================  ===================  ==========================================


Deliverables
------------

``make views`` (and ``make signoff``) builds the views of both levels under
``build/flow/$(RUN)/``: GDS, LEF abstract, Liberty at SS, TT and FF, the
netlist, the SPEF of the kit's one extraction corner and the SDC of ``func``
and ``shift``. None of them is committed. *Integration notes*, Views, gives
each file with its corners and its make target. The release also holds the
RTL with its testbench and reference model, the constraints, the flow and the
documents. The SRAM macros are the kit's abstract memories with typical views
only, so the chip must supply its own, and every figure that rests on their
views is an estimate.


Known limitations
-----------------

* **PHY window at the top through the partition's view** (the project's
  pending list). Sign-off times the top with each partition as a macro of
  its Liberty view. The view's arcs from ``tx_clk`` to each pin and to
  ``fwd_clk`` are about 223 ps long at SS and both carry the partition's
  ``tx_clk`` tree up to the stage's leaf, so the top's derates on them take
  22.4 ps of the window that the partition's own check gives back as common
  path. The 72 PHY pins miss by 9.8 ps of setup and 11.1 ps of hold at SS,
  4.8 / 2.9 ps at TT and 1.2 ps of setup at FF. Flat timing across both
  levels, which keeps that credit, holds every pin. Three output stages were
  built and routed (r6, r9 and r10), and none held the window through the
  view. The next stage, with the pin flops, their chain and their leaf in
  the top's band on the top's own ``tx_clk`` tree, would let the top time
  the window on its own cells; it changes the partition's ports and needs
  its own review. Until then the block is not signed off.
* **LEF abstract of the release run.** ``make signoff`` at fb54e33 wrote
  rel1's views with an abstract whose obstructions cover the whole bounding
  box up to M9. ``make views RUN=rel1`` at the release commit wrote them
  again from the same databases, with the top's obstructions fitted to its
  L-shaped outline and M8 and M9 left free.
* **SRAM views.** The 20 memories are the kit's abstract memories with one
  typical view and no layout; timing, power and IR figures that rest on them
  are estimates.
* **DRC coverage.** The deck runs on a fifth of each die's windows, and
  markers in 14 rules that stock blocks break too are not judged.
* **Coding reference.** The coding is checked against the project's own
  Python model and decoder, not the VESA C model, which is not on this
  machine.
