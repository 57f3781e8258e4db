Release 1.0 (candidate)
=======================

Release 1.0 hands over ``hasel_dsc``, the four-port, eight-slice DSC encoder,
as one hard macro with four copies of the hardened partition ``port_engine``
inside, built in ASAP7 at 900 MHz. This note is a candidate: release 1.0 is
committed and tagged once the release run's top sign-off has reported. Every figure in this note comes from the
release run rel1, made from commit fb54e33.

**The partition is signed off; the block is not.** The partition's sign-off
run ended SIGNOFF PASS. The top's ended SIGNOFF nothing yet: when this note was written it had passed 27 checks, with
slack open on the one item that stands on the project's pending list, the
PHY pins' window timed through the partition's Liberty view (Known
limitations), and its DRC and levels items had not reported.
Flat timing across both levels, the project's own check, holds every PHY pin
within the window at SS and FF.


Release run
-----------

The release run rebuilt both levels from a clean clone of fb54e33 with an
empty build folder, by ``make -j2 signoff RUN=rel1 THREADS=8 SIGNOFF_JOBS=6
CHECK_THREADS=4``: synthesis to GDS of the partition, its views and its
sign-off beside the top's build, the top with the ECO rounds of make's default
chain, the top's sign-off, the project's checks and the hand-off views. The
sign-off runs are the ordinary ones; with ``--release`` the sign-off command
would fail the top on its open item. The run started at 15:32 and ended at
had not ended when this note was written (the top's DRC, 21:15) (records under runs/, rel1_*).

=======================================  =====================================
Item                                     Release run rel1
=======================================  =====================================
Commit of the figures                    fb54e33
Partition sign-off                       SIGNOFF PASS, 28 checks
Top sign-off                             27 passed, slack open; DRC, levels running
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
Power on the workload run, TT                  (reported)           35.13 mW a partition, top not yet recorded
DRC and LVS                                    clean                partition pass; top LVS pass, DRC running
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
  pending list). Sign-off times the top through the partition's Liberty
  view, whose data and forwarded-clock arcs each start at ``tx_clk``; the
  common clock tree that the partition's own check credits (about 23 ps at
  SS) is lost there, and the 72 PHY pins miss: -9.8 ps of setup and -11.1 ps of hold at SS, -4.8 / -2.9 ps at TT, -1.2 ps of setup at FF. Flat timing
  across both levels, which keeps that credit, holds every pin. The plan's
  next step, the pin flops and their chain in the top's band, would let the
  top time the window on its own cells; it changes the partition's ports and
  needs its own review. Until then the block is not signed off.
* **LEF abstract of the release run.** rel1's views were written by the
  abstract script of fb54e33, which covers the whole bounding box up to M9.
  The release commit's script leaves the notch and M8 and M9 free; ``make
  views`` at the release commit rewrites rel1's abstract with it.
* **SRAM views.** The 20 memories are the kit's abstract memories with one
  typical view and no layout; timing, power and IR figures that rest on them
  are estimates.
* **DRC coverage.** The deck runs on a fifth of each die's windows, and
  markers in 14 rules that stock blocks break too are not judged.
* **Coding reference.** The coding is checked against the project's own
  Python model and decoder, not the VESA C model, which is not on this
  machine.
