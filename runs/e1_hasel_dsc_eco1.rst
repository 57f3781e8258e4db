e1: ECO 1 (ERROR_MASK and STATUS[3]) on the routed top
======================================================

e1 takes the functional change of ``eco/rtl.patch`` into d1's signed-off routed top with the ECO
stage (``flow/hasel_dsc/eco1.tcl``). It is a development run. Its build folder holds copies of
d1's ``6_final.odb``, ``6_final.spef`` and ``1_synth.v`` and of the partition's views and GDS, and
the stages were run by make with those copies as the base::

  make RUN=d1 THREADS=2 ECO1_BASE=build/base/hasel_dsc PARTITION_VIEWS=build/base/port_engine \
    hasel_dsc_eco1 hasel_dsc_eco1-reports hasel_dsc_eco1-gds

The patch was first our own, then the official one, which synthesizes to the same netlist but
for source attributes. The comparison's classes were made once, from the first netlist, and make
was told to keep them (``-o``). e1a and e1b differ in the ECO stage only.

Start database
--------------

The ECO rounds fill their own output and the final stage places no more fill, so d1 has no
routed database without fill: its ``7_eco2.odb``, ``7_eco3.odb`` and ``6_final.odb`` are the same
file. The stage starts from ``6_final.odb``, the database that was signed off and that the
``[frozen]`` table compares with, and removes the fill first.

Finding what changed
--------------------

Synthesis keeps the hierarchy, and only ``apb_regs`` differs (5,168 cells before, 5,349 after).
ABC maps that module afresh, so a structural comparison saw 542 changed register inputs, including
``cfg_bcast``'s behind the module's outputs, and would have copied 2,418 cells. With the changed
inputs alone known, a structural cone copy still came to 1,046 cells added and 444 removed.

``flow/hasel_dsc/eco1_compare.tcl`` compares by function instead. Unchanged modules stay boxes,
registers and boxes are cut into inputs and outputs shared by name, and yosys proves each output
apart (``equiv_simple``): 57 of 5,197 were not equal, which are the 19 ``apb_prdata[18:0]`` data
inputs and the data and clock inputs of the 19 new flops. A functional reduction (``freduce``) over
both sides of those cones then gives the nets of equal function, which the stage reuses. The
comparison took 47 minutes on one thread (13 for the proofs, 34 for the reduction).

============================  =============  ===========  ==========
Cone copy                     Cells added    Removed      Rerouted
============================  =============  ===========  ==========
by structure, all changes     2,418          2,323        not routed
by structure, 38 inputs       1,046          444          not routed
by function (e1)              458            199          922 nets
============================  =============  ===========  ==========

The 19 flops go into the ``pclk`` chain from ``scan_in[102]``, whose flops lie 0.6 um from them on
average (the other one 7.8 um), which grows from 557 to 576 flops. Each goes in ahead of the
first flop of the chain north of it. Their clocks are on the four nearest leaves of the ``pclk``
register tree with room (at most 20 sinks), 2 to 7 flops each. All new cells lie in the control
strip (x from 2.5 to 21.0 um).

e1a: slew left open
-------------------

e1a routed with 0 markers in 56 minutes of detailed routing (2 threads), and timing was unchanged
but for ``pclk``. Its electrical reports were not clean::

  eco1_cell486/A                        320.00  488.29 -168.29 (VIOLATED)
  u_apb_regs/_7769_/Y                   320.00  387.99  -67.99 (VIOLATED)
  input463/Y                            320.00  384.88  -64.88 (VIOLATED)

92 pins at SS and 27 at FF were over the slew limit. The copied cones load decodes and an APB input
buffer that the top had, and their own nets had never been buffered. From e1b the stage runs
``repair_design`` as the ECO rounds do. Read whole, the routed SPEF gave a net with new loads its
old wire only, and the repair found 3 violations, so the nets whose pins changed are left out of
the copy that is read and get placement estimates (9 found, 3 cells resized, 10 buffers).

e1b: figures
------------

==============================  ===================  ===================
Item                            d1                   e1b
==============================  ===================  ===================
Cells added / removed           ..                   483 / 199
Cells moved / resized           ..                   1 / 3
Nets rerouted (stage / frozen)  ..                   922 / 1,292
Router markers                  0                    0
pclk setup, SS / FF (ps)        +3,872.5 / +4,251.3  +3,808.1 / +4,215.2
pclk hold, SS / FF (ps)         +27.6 / +5.47        +27.1 / +5.50
pclk hold in shift, FF (ps)     +10.3                +6.5
pclk skew, SS / FF (ps)         72.1 / 42.7          76.3 / 44.2
Worst setup / hold, SS (ps)     +1.46 / +5.61        +1.46 / +5.61
Slew, capacitance misses        0                    0
Standard cells                  25,012               25,296
==============================  ===================  ===================

The cells added are the 458 copies (19 flops, 439 gates), 10 repair buffers and 15 hold buffers.
The moved cell is ``u_apb_regs/_7769_``, which the repair resized from INVx1 to INVx2 and legalizing
moved one site west. Every other clock's setup and hold at SS and FF, in both modes, is d1's or
within 1.5 ps of it (scan outputs in shift). The ``pclk`` skew grew by 4.2 ps at SS with the new
sinks, and its latest register is still ``snapshot_set[130]``.

``signoff run signoff/hasel_dsc_eco1.toml --only frozen`` passed on e1b (7 of 7 items). With an
empty ``except`` list it had failed on e1a as it should, on 199 removed cells under placement and
19 added flops under clock_tree. On e1b the items lock, placement, grid and routing passed as well
(routing took 23 minutes), and antenna had nothing to judge. So did clocks and electrical, with
the figures of d1's sign-off: port skew 21.9 ps, clock slew 54.7 ps, skew 48.2 ps.

Not run
-------

The whole sign-off of the changed top was not run, nor the project's checks (flat timing, scan
flush, reset-x); equivalence of the final netlist with the patched one rests on that sign-off.
The bench of the changed top needs the bench patch, which ``designs/hasel_dsc_eco1.json`` does not
use yet.
