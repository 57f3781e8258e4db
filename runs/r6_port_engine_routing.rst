r6: the M3 corner-spacing marker that the router did not count
================================================================

r6's whole sign-off run failed its routing check on one marker, which the router's own count at
the end of detailed routing did not include::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: net670 and u_stream/pad_ready[0] at 44.343 16.803 um

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    droute: 0 markers left

Cause
-----

The routing check runs the router's own checker afresh on the written database, with the rules
of the technology LEF. The rule is in that LEF: M3 carries ``CORNERSPACING CONVEXCORNER ...
SPACING 0.02``, so the router knows it. The geometry is two VIA23 of different nets on
diagonally neighbouring track crossings. ``pad_ready[0]`` runs west to east on the M2 track at
y 16.785 um and drops onto M3 at x 44.325 um, and ``net670`` runs on the M2 track above
(y 16.821 um) and rises onto M3 one track east (x 44.361 um). The M3 enclosure of VIA23 is
18 by 28 nm, so on a 36 nm pitch in both directions the two enclosures' facing corners are 18 nm
apart in x and 8 nm in y, that is 19.7 nm, under the 20 nm corner spacing. The streamed GDS shows
the same two M3 shapes (44.316-44.334 by 16.771-16.799 um and 44.352-44.370 by 16.807-16.835 um).
The flow's KLayout deck (the copy that sign-off's r6 run wrote out), run by us on a 10 um window
of r6's GDS around the point, reports it as M3.S.6 (corner-to-corner spacing between two M3, 20 nm). Sign-off's drc check passed on r6 only
because this window was not among its 48 sampled ones.

The router's checker finds the marker on every layout of its tiles that we tried: on r6's
``7_droute.odb`` as the router wrote it (so no later stage made it), with the router's own
GCell grid, and with tile edges run through the marker in x, in y and in both. The router's
tally at the end of its last iteration is therefore not a full check of what it wrote. One
Metal Spacing marker on M3 was left after the third iteration, so the router ran two guide-tile
iterations and one stubborn-tile iteration, after which it counted none. r5 ended the same way
and its routing check passed. We did not replay the detailed route (about 2.5 hours on our two
threads), so which iteration made the two vias, and why its count left them out, is not known.

We found no router setting for a local mend: a second ``detailed_route`` on the routed database
(tried with the two nets' wires removed) routes the whole block again, with pin access and then
track assignment of all 568,899 guide wires. The technology LEF already gives the router the
rule, and a stricter rule of our own (keeping VIA23 off diagonal neighbours) would bind far more
than the faulty cases and could only be judged by a new detailed route, so we did not try one.

Fix
---

``flow/port_engine/route_repair.tcl`` is a stage on the routed database, between detailed route
and the final stage. It holds a list of wire edits, each of which moves one net's jog to another
track. An edit is applied only where the database still holds exactly the listed route, by
replacing that one net's route through a DEF that holds it alone. The stage then runs the
router's checker on a box of 3 x 3 um around each edit, on a GCell grid whose tile edges stay
1.75 um away, and stops on any marker there.

For r6 the one edit moves ``pad_ready[0]``'s drop onto M3 one track west, to x 44.289 um. That
shortens its M2 by 36 nm and lengthens its M4 by 36 nm. The final stage and the GDS were then run
on the result as the Makefile runs them, in ``build/flow/r6r``. The DEF of r6r differs from r6's
in this net alone: five route points, and the order of its pin list.

We ran the routing check of sign-off on r6r with its own output folder (``signoff run
signoff/port_engine.toml -D run=r6r --only routing -j 2``, 13 minutes). Its rules item passes,
and so do opens and shorts::

    pass rules: 0 violations
    pass opens: 0 of 76905 signal nets open
    fail pending/*: nothing fails under the pending row port_engine:routing: remove the row

The one fail is the pending row, which stays for r6 as make builds it (see below).

===========================================  ================  ===================
Figure                                       r6                r6r (repaired copy)
===========================================  ================  ===================
Sign-off routing, rules markers              1                 0
Sign-off router_violations                   1                 0
Router's checker, 3 x 3 um around the place  1                 0
Deck, M3.S.6 on the 10 um window             1                 0
Deck, all markers on the 10 um window        1,852             1,851
Wire length (sign-off)                       414,661.411 um    414,661.411 um
M2 / M4 wire length (sign-off)               127,078.995 /     127,078.959 /
                                             88,059.113 um     88,059.149 um
Vias (sign-off)                              822,692           822,692
===========================================  ================  ===================

The deck's other markers on the window are the cut edges of the window and rules that stock
blocks break too, and none of them moved.

The stage's check was seen to fail on r6 with the edit's new track set to the old one (``1
markers within 1.5 um of the edits``, the database left as ``7_repair.odb.unchecked``). On r5's
routed database, where ``pad_ready[0]`` is routed otherwise, the edit is skipped and the stage
writes a database identical to its input (same checksum).

A new run
---------

The same fault can appear anywhere in a new run, r7 included: any two VIA23 of different nets on
diagonally neighbouring crossings, with the wires leading away from each other, break corner
spacing on M3 (18 by 8 nm) and on M2 (8 by 18 nm), and nothing in the flow changes how the
router's last iterations count. The repair stage does not prevent it. r6's edit will not match
r7's routes, so the stage passes r7 through unchanged, and a marker in r7 is found only by the
routing sign-off, after which one more edit in the list mends it in a stage of under a minute
instead of a new detailed route. The r6 edit itself does not depend on the output stage's cells.

What failed or was not checked
------------------------------

Only sign-off's routing check ran on r6r. Its drc check was not run again, because it samples
48 of the 238 windows and need not draw the one that holds the edit, so the deck was run by us on
that window alone. Timing, parasitics and the other layout checks were not run again either,
since the edit moves one signal net by one track. The stage is not yet in the Makefile, so
``make`` still takes the final stage from ``7_droute.odb`` and r6 as built there keeps its
marker and its pending row. A whole-block check in the flow, which would find such a marker
before sign-off, was tried and dropped: the router's checker on the whole block with the
router's GCell grid reports 375 markers, 374 of them along its tile edges (all within 39 nm of
one), and on one tile for the whole block it had not finished after 38 minutes.
