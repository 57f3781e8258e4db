g1: the mended RTL signed off at both levels
============================================

g1 takes the same mended RTL as f1 (design review rows F1 to F7) through the whole flow and
sign-off, with three changes to the flow since f1: the partition's PHY pins are ordinary
``tx_clk`` outputs in its constraints (c8cae2a), the ``clk_core`` tree trim keeps a leaf cell
strong enough for the clock slew limit, and the partition gets a hold ECO round on its routed
layout (d80d479, 133a8cf). The run was ``make -j2 signoff RUN=g1 THREADS=8 SIGNOFF_JOBS=6
CHECK_THREADS=4`` from a clean clone of d80d479 with an empty build folder, started at 23:07.
The clone was moved forward to 133a8cf at about 00:05, while the partition was in detailed
route: that commit changes only the ECO scripts, which no earlier stage reads, and documents and
a unit bench, which no stage reads. Every stage's inputs are therefore those of 133a8cf.

Times (UTC): partition synthesis ended at 23:11, placement 23:26, tree stage 23:38, global route
23:50, detailed route 00:14, ECO 00:40, final stage and GDS 00:42, views 00:47. The top's
synthesis ran beside it (23:08); its floorplan followed the partition's views at 00:47, the tree
stage 00:58, global route 01:07, detailed route 01:21, ECO rounds 01:38 to 01:42, final stage and
GDS 01:46. The partition's sign-off ran from 00:47 to 01:39, beside the top's build. A CI run of
133a8cf shared the machine from 00:27 to 00:58.

Partition
---------

=====================  ===================  ===================  ===================
Partition              rel2 (release 1.1)   f1                   g1
=====================  ===================  ===================  ===================
cells, synthesis       73,276               73,585               73,585
cells, routed          74,929               75,190               75,366
SLVT share             17.5%                18.4%                18.4%
global route, SS       -1.5 ps (r10)        -5.8 ps              -5.8 ps
hold ECO               ..                   ..                   182 buffers
setup, sign-off        met                  -0.5 ps (PHY, SS)    +21.9 ps (SS)
hold, sign-off         +1.0 ps (SS)         -2.0 ps (FF)         +8.7 ps (FF)
clock-pin slew, TT     56.6 ps              63.6 ps              51.0 ps
router markers         0                    0                    0
=====================  ===================  ===================  ===================

Hold on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~~

On f1 two scan hops into clock-gated pixel buffers lost about 12 ps of hold between global and
detailed routing and missed at FF by 2.0 and 0.8 ps. The new ECO stage extracts the routed
layout, repairs hold on those parasitics with the flow's 10 ps margin, and routes again. On g1
it read the same endpoint first::

    u_code/g_buffer_slice[1].g_buffer_slot[5].g_buffer_pixel[0].pixel_q[7]$_DFF_P_/SI  189.42  187.66   -1.76 (VIOLATED)
    u_code/u_csc/ycocg[0]$_DFF_P_/SI                                                192.46  192.58    0.11 (MET)

and inserted 182 hold buffers (``RSZ-0032``). A trial of the same round on f1's routed database
showed why the whole signal routing is redone. An incremental route of the 398 changed nets and
their 5,402 neighbours stopped 17 minutes in, in its third iteration, on the SI pin of a flop
that had not changed (``DRT-1231``, no access point). The flop's net had been cleared as a
neighbour's. A full route of every signal net from its guides, with the clock nets kept, took
24 minutes in that trial and 26 on g1, with 0 markers. On the trial the worst hold after the
route was +8.7 ps at FF in the flow's own session, so the new route took 1.3 ps of the margin.
On g1 the flow's final reports give +17.5 ps of setup at SS and +8.7 ps of hold at FF.

Clock-pin slew
~~~~~~~~~~~~~~

f1's 18 pins over the 60 ps limit were two copies of the entropy coder's record gate, of 9
registers each, that the tree trim had taken down to ICGx1 to delay them towards the median
arrival: 93 ps at SS on placement estimates and 63.6 ps at TT routed. The trim now takes a
cell down a step only while its registers' clock slew stays within 80 ps at SS on placement
estimates. On f1's placement that holds three cells in the last pass, and the same copies sit at
49 ps at SS, with the same spread of the leaves' arrivals (248.1 to 279.4 ps). g1's sign-off
reads 51.0 ps at TT as its worst clock pin.

.. image:: g1_port_engine_route.png
   :width: 480
   :alt: g1's routed partition

Partition sign-off
~~~~~~~~~~~~~~~~~~

::

    PASS  slack        39 of 39 items passed, 860 s
    PASS  clocks       16 of 16 items passed, 2418 s
    PASS  mutants      2 of 2 items passed, 3071 s
    SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==============================================
Figure                             g1
=================================  ==============================================
setup / hold, func, SS             +21.9 / +32.8 ps (``in_ready``, an SI pin)
hold, func, FF                     +8.7 ps (a rate buffer's read address)
clock skew / port skew             42.1 / 24.6 ps
``clk_core`` insertion, SS         224.4 ps
static IR drop                     0.77%
power at TT                        35.44 mW
bench, twelve runs                 28.3 s of simulation
coverage, lines / branches         99.4% / 99.1%
mutants                            27 of 30 (90%), control 16 of 20 (80%)
=================================  ==============================================

The partition's draw on the mended RTL is in the design review, *Surviving mutants*.

Top
---

The top was built on g1's partition views. Its tree stage gave +112.3 ps of setup and +8.6 ps of
hold at SS in the flow's report, global route +133.3 / +9.5 ps (f1: +109.5 / +8.6 and
+134.2 / +9.1). Detailed routing ended with 0 markers. The first ECO round balanced two clock
groups, mended 43 slew misses, split three long nets and inserted hold buffers; rounds 2 and 3
found nothing to repair.

One hold path at SS
~~~~~~~~~~~~~~~~~~~

The top's first sign-off on this layout failed one item::

    FAIL  slack        37 of 39 items passed, 2120 s
            fail hold/func/SS: -0.000496 ns (at least 0), pix2_valid to u_fifo2/refused_full_last$_SDFF_PN0_/D; 1 of 12592 endpoints miss
            fail hold/shift/SS: the same endpoint

and the project's flat check read the same path at -0.5 ps. The ECO round had seen it at
+16.6 ps. The top's port budgets count from the register nearest the mean clock arrival, which
the SDC's ``at_mean_arrival`` picks when the SDC is read. The round read the SDC before any
parasitics, and its pick for ``clk_pix`` was a register 17 ps later on the routed wires than
the one picked on the routed parasitics, which is sign-off's order. The same path in two
sessions on g1's routed top, at SS::

    SDC, then SPEF:   u_fifo2/refused_full_last$_SDFF_PN0_/D  438.42  454.98   16.57 (MET)
    SPEF, then SDC:   u_fifo2/refused_full_last$_SDFF_PN0_/D  438.42  437.92   -0.50 (VIOLATED)

The rounds now load the parasitics first (0974385). So that the partition's sign-off and views
stand as they were, the build folder was copied, with the partition's sign-off beside it, and
``make RUN=g1 THREADS=8 hasel_dsc-views hasel_dsc-gds hasel_dsc-reports`` ran in a clone of
0974385 on the copy from 02:12. Only the top's ECO rounds and the stages after them ran again.
The first round now found 52 endpoints under the 10 ps margin (80 before) and inserted 53 hold
buffers; round 2 read +8.5 ps as its worst hold and passed the layout on. The final stage and GDS
ended at 02:39. The top's sign-off then ran with the command of make's recipe, ``signoff run
signoff/hasel_dsc.toml -j 6 -D run=g1 --record --out build/flow/signoff/g1/hasel_dsc``, from
02:40, and ``make RUN=g1 checks`` and ``check-insertion`` beside it. The first sign-off was
stopped at 02:55, its slack item already failed.

.. image:: g1_hasel_dsc_route.png
   :width: 640
   :alt: g1's routed top

Top sign-off
~~~~~~~~~~~~

::

    PASS  slack        39 of 39 items passed, 2515 s
    PASS  clocks       43 of 43 items passed, 2729 s
    PASS  mutants      2 of 2 items passed, 4131 s
    PASS  drc          3 of 3 items passed, 5488 s
    SIGNOFF PASS hasel_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==============================================
Figure                             g1
=================================  ==============================================
PHY window, SS / TT / FF           +1.8 / +5.6, +4.1 / +9.8, +6.4 / +11.7 ps
hold elsewhere, SS / FF            +24.4 / +9.1 ps
clock-pin slew, TT                 54.0 ps
static IR drop, VDD / VSS          1.12% / 1.07% (partitions 0.56% / 0.77%)
power at TT, block                 214.18 mW
bench, twelve runs                 34.5 s of simulation
coverage, lines / branches         99.5% / 99.3%
mutants                            27 of 30 (90%), control 19 of 20 (95%)
=================================  ==============================================

The project's checks on the same build (``make RUN=g1 checks``) all pass: flat timing +1.8 /
+5.6 ps at SS and +6.4 / +8.7 ps at FF over 12 groups, the per-port PHY table 72 of 72 pins
at both corners (-19.4 to +23.2 ps at SS), ``clk_core`` 70.0 ps of skew and 505.2 ps of
insertion at SS flat (rel2: 63.2 and 515.2), ``tx_clk`` at most 49.6 and 205.0 ps, the
SLVT share 18.4% and 16.2%, 42 of 42 outputs known in the four-state reset simulation, 23 and
104 chains shift clean (at most 569 flops), and every hold cut of the top at SS and FF in both
modes. On the first build the flat check had failed ``clk_pix`` hold at SS by 0.5 ps, the
sign-off's miss.

Other checks on g1
~~~~~~~~~~~~~~~~~~

``make check-floorplan-top`` on the top's tree stage: 43 passed, 0 failed. ``make
check-window`` on the mended RTL (3 jobs, 1576 s beside the layout runs): the design passes 12
of 12 runs, and each delayed-pin case fails 12 of 12. ``make check-cases`` stopped on its good
stand-in at first, since none of the partition's exceptions matched the stand-in any more;
with reset pins on the stand-in (37389b6) the good case passes and all 12 cases fail as they
should. CI on 133a8cf passed 10 of 10 steps in 1852 s on 5 cores.

Not run
~~~~~~~

A single uninterrupted ``make -j2 signoff`` of the final commit. ``make trial-band`` and
``make trial-forwarded``.
