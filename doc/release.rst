Release notes
=============

Release 1.1
-----------

Release 1.1 hands over ``hasel_dsc``, the four-port, eight-slice DSC encoder,
as one hard macro with four copies of the hardened partition ``port_engine``
inside, built in ASAP7 at 900 MHz. **Both levels are signed off.** Every
figure in this note comes from the release run rel2, one ``make -j2
signoff`` from a clean clone of commit 65018fd with an empty build folder.
The release commit, tagged ``v1.1``, adds this note, the integration notes
and README for rel2, and the per-port PHY table with the window's
common-path credit shown (``scripts/phy_table.tcl``). None of these changes
a database.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* **PHY output stage in the top's band.** Each port's pins now come from 18
  scan flops in the band between partition ``p`` and the die's south edge,
  on a leaf of the top's own ``tx_clk<p>`` tree, and ``fwd_clk<p>`` from an
  inverter and a delay cell on the same leaf. The pins follow the
  partition's pins one ``tx_clk`` cycle later. The window is now timed on
  the top's own cells, and sign-off passes it through the partitions'
  views, which release 1.0 could not (*Integration notes*, PHY interface).
* **The partition is unchanged.** Its netlist and databases are release
  1.0's, byte for byte (the MD5 sums of rel1 and rel2 agree).
* **``clk_core`` across both levels.** The top's first ECO round balances
  the top's register groups again on the routed parasitics, which took the
  flat skew at SS from 85.7 ps (rel1) to 63.2 ps.
* **Pins.** The west edge's APB, test and scan pins moved up beside the
  notch (*Integration notes*, Pins). The south and notch pins are unchanged.
* **Port budgets.** The ``tx_clk<p>`` chain ports count from the band's
  flops, since the top now has ``tx_clk`` flops of its own.

Release run
~~~~~~~~~~~

The release run rel2 rebuilt both levels from a clean clone of 65018fd with an
empty build folder, by ``make -j2 signoff RUN=rel2 THREADS=8 SIGNOFF_JOBS=6
CHECK_THREADS=4``, from 00:44 to 06:57 with no pull or restart: synthesis to
GDS of the partition, its views and its sign-off beside the top's build, the
top with the ECO rounds of make's default chain, the top's sign-off, the
project's checks and the hand-off views (run record *rel2: release 1.1*).
With the thread count pinned it repeated the earlier run d1 stage by stage:
the partition's and the top's netlists, databases and GDS have d1's MD5 sums,
and the partition's are rel1's.

=======================================  =====================================
Item                                     Release run rel2
=======================================  =====================================
Commit of the figures                    65018fd
Partition sign-off                       SIGNOFF PASS, 28 checks
Top sign-off                             SIGNOFF PASS, 29 checks
Project checks (``make checks``)         every check passes
``make check-cases``                     12 of 12 cases fail as they should
``make check-window``                    design 12 of 12 runs, each case fails
Top floorplan check                      43 of 43 items
``.ci/run``                              10 of 10 steps, 1698 s (on debb3af)
=======================================  =====================================

``.ci/run`` ran on debb3af, whose files the release commit changes only in
doc/, runs/ and the README, and not again on the release commit.

Figures
~~~~~~~

=============================================  ===================  ==========================================
Figure                                         Target               rel2
=============================================  ===================  ==========================================
Sustained pixel rate, slowest port             510 Mpx/s            510 Mpx/s (bench, both levels' runs)
Partition setup and hold, sign-off             0, both modes        pass; worst +0.9 / +1.0 ps at SS (its own 23 ps window)
Top setup and hold, sign-off                   0, both modes        pass; PHY window +1.5 / +5.6 ps at SS, +6.1 / +11.7 ps at FF
Flat timing across both levels                 0, SS and FF         pass; +1.5 / +5.6 ps at SS, +6.1 / +4.6 ps at FF
PHY window, every port, flat                   within 25 ps         72 of 72 pins; -19.4 to +23.5 ps at SS, -13.3 to +18.9 ps at FF
PHY setup / hold at the rising edge, flat      500 ps each          at least 654.9 / 679.0 ps left at SS
``clk_core`` skew and insertion, SS, flat      100 ps, 600 ps       63.2 ps, 515.2 ps
``tx_clk`` skew and insertion, SS, flat        80 ps, 350 ps        53.9 ps, 206.8 ps
Static IR drop, worst rail                     1.0% + 2.0%          partition 0.67%, top 1.11% (VDD); block 1.72%
Power on the workload run, TT                  (reported)           212.95 mW the block, 35.13 mW a partition
DRC and LVS                                    clean                pass at both levels
SLVT share                                     32% at most          17.5% partition, 16.5% top
Scan                                           700 flops a chain    23 + 104 chains flush, at most 568 flops
=============================================  ===================  ==========================================

The PHY window's offsets are as the window check times them, with the clock
path that data and forwarded clock share up to the band's leaf credited and
the forwarded clock's 8 ps of uncertainty added (*Integration notes*, PHY
interface).

Partition leftovers
~~~~~~~~~~~~~~~~~~~

The partition keeps release 1.0's output stage, since the signed-off
partition is kept unchanged. Its forwarded-clock chain (an INVx1 and an
HB3xp67) and its port buffer (a BUFx4f) drive the partition's ``fwd_clk``
pin, which the top leaves open, and take 3.7 uW a partition on the
workload run. Its own window check still times its pin flops against that
chain, although the band samples those pins again. Both go at the
partition's next revision.

Known limitations
~~~~~~~~~~~~~~~~~

* **Margin of the PHY window (design review B7).** The window passes at SS,
  TT and FF, but its tightest pin keeps +1.5 ps of setup at SS (port 3)
  against the 2 ps a side that the design review asks. The ±25 ps window is
  the specification's limit, and it already holds the forwarded clock's
  8 ps of uncertainty inside it. Sign-off through the partitions' views and
  flat timing agree on the figure. The stage's delays give the change: each
  port's window slack adds up to 7.3 to 8.1 ps at SS, so the forwarded edge
  must move about 2 ps later. Timed flat on the routed databases, INVx1 in
  place of the band's INVx2 chain inverter moves it by 1.9 ps and leaves at
  least +3.4 / +2.9 ps at SS and +7.3 / +10.0 ps at FF (run record *rel2:
  release 1.1*). Release 1.1 keeps +1.5 ps because it hands over the
  database that rel2 signed off, and rel2 had started before that
  derivation. The cell change needs its own routed run and sign-off, and is
  planned for the next revision of the top.

* **SRAM views.** The 20 memories are the kit's abstract memories with one
  typical view and no layout. Timing, power and IR figures that rest on them
  are estimates.
* **DRC coverage.** The deck runs on a fifth of each die's windows, and
  markers in rules that stock blocks break too (14 at the partition, 18 at
  the top) are not judged.
* **Coding reference.** The coding is checked against the project's own
  Python model and decoder, not the VESA C model, which is not on this
  machine.

Release 1.0
-----------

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
~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~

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
