t7b: the top's first whole sign-off run, and its ECO rounds
============================================================

t7b is the top of 12c0179 routed on r6's views by ``make`` in a clean clone (flow of 54ab8d3).
Its sign-off ran whole, in both modes, with ``--record``, from a checkout of 4e0eb48 (the same
top RTL; the partition's assertions no longer fire before the core reset has acted, see below).
It took 99 minutes, 95 of them in DRC on 392 of the die's 1,960 windows, with 8 cores.

Verdict: SIGNOFF FAIL, 25 checks pass; failed: clocks (only because its pending row, written
for t6, had nothing left under it); open: slack, electrical, levels.

==============  =========================================================================
Check           t7b
==============  =========================================================================
lock, design    pass
bench           12 of 12 runs; the runs took 46 s (rtl_simulation_s 45.8)
coverage        lines 99.5%, branches 99.2%
mutants         26 of 30 (86.7%, at least 85), control 20 of 20
gatesim         24 of 24 (t6: 0 of 24)
size, equiv     pass (17,186 synthesized cells)
rtl             pass (t6: 52 differences on the parameter word's zero bits)
structure,      pass
crossings
placement,      pass; 25,181 placed cells, 54.6% of the core with the macros
macros, grid
routing         pass, 0 router markers
drc, lvs        pass (136,849 markers in 17 rules that stock blocks break too are not
                judged)
power           201.7 mW at TT on the workload run (194.3 mW of it the four partitions'
                own runs and the memories)
ir              1.03% (7.2 mV, at most 2%)
corners,        pass
parasitics
slack           clk_core +127.3 ps at SS; PHY outputs through r6's views -12.9 ps setup
                and -14.0 ps hold at SS (-4.1 / -1.4 ps at TT, met at FF); hold -7.8 ps
                at FF on 12 line-buffer and scheduler scan inputs, -1.1 ps at SS and
                -0.4 ps at TT on one each
clocks          every clock check passes (t6: 62 clock pins over 60 ps of slew at TT)
electrical      20 pins over 320 ps of slew at SS (3 at TT, 2 at FF), worst
                u_apb_regs/_6491_/A at 391.2 ps, all on routed wires in the register file,
                the FIFO of port 0, the spine and the scheduler
sdc,            pass; 23 exceptions, each with its reason
constrained,
exceptions
levels          open: the partition's run (r6) is not PASS, and the partition's RTL has
                changed since in its assertions only
goals           pass: 510 Mpx/s (at least 510)
==============  =========================================================================

The exceptions check notes that the PHY outputs' multicycles (func lines 137 and 138), the hold
cut into the synchronizers (line 164), the hold cut from the held words (line 170) and shift's
line 89 are multicycles or false paths inside one clock, which sign-off does not prove. The
project has no proof or assertion of its own for them yet; they are listed as open.

Gate-level runs
---------------

At the top the partitions are simulated as RTL. Every run from a random start stopped at the
first edge on the partition's ``queue_depth`` assertion, whose disable was the stream reset alone:
that reset is made synchronously from flops that still hold their power-up state at that edge.
The assertions of ``pe_ssm`` and ``pe_entropy`` now also stay off while the partition's core
reset is asserted, which the bench applies 1 ps after time 0. The change adds one input to each
module that only the assertions read, so synthesis leaves the logic as it was; it marks the
partition's synthesis stale, and r6's layout stays on the RTL of 507ed89.

Flat checks on t7b with r6
--------------------------

``make RUN=r6 checks`` on the routed databases and their SPEF (the top and every partition
copy, flat, in OpenSTA):

==========================  ==================================  ==============================
Check                       Slow corner                         Fast corner
==========================  ==================================  ==============================
clk_core setup / hold       +17.5 / -1.4 ps (one scan input)    +463.7 / -7.9 ps (9 endpoints)
PHY window                  -45.2 / -42.2 ps                    -14.3 / -11.8 ps
PHY offsets (+-25 ps)       -59.2 to +62.2 ps, 0 of 4 ports     -28.8 to +31.3 ps, 0 of 4 ports
PHY setup / hold at the     599.0 / 693.3 ps                    642.4 / 703.0 ps
rising edge
clk_core skew / insertion   138.6 / 894.3 ps (100 / 600)
tx_clk skew / insertion     30.0 / 193.8 ps (80 / 350)
==========================  ==================================  ==============================

Flat clk_core setup now passes at SS (t6 on r5: -303.9 ps into port 3). The top's utilization
check passes (channels 10.90, 10.90 and 10.47 um), SLVT is 15.2% of the top's cells, the
four-state reset simulation leaves 42 of 42 outputs known, the output multiplexers' select leads
by at least 118.2 ps at SS and 68.0 ps at FF, and all scan chains flush (23 of the partition's and
104 of the top's, at most 562 flops a chain).

ECO rounds
----------

``make ECO=1`` ran the ECO stage on t7b's routed database in a copy of the clean clone (t7c):
repair_design (62 slew misses with a 20% margin: 67 buffers, 15 resized) and hold repair
(25 buffers), 722 nets routed again to 0 markers. Its final reports meet hold at FF (+1.6 ps)
and leave three slews: 438.6 and 425.2 ps on a net that the round split with a repeater 14 um
from its driver, after which the router took the long part up the 2.16 um gap between the die's
west edge and port 0 on M3; and 345.9 ps in the register file. A second round (``make ECO=2``, t7d) repaired on the first round's extracted layout (14 slew
misses with the margin: 12 buffers; 4 hold buffers; 61 nets routed again to 0 markers). Its first
try stopped in repair_design with EST-0104, because fill was removed after the parasitics were
loaded; fill now goes first. The repeater's net improved from 438.6 to 359.9 ps but stays over
the limit, since its long part still runs on M3 up the west gap. The net carries ``rst_core_n``
from the west pin to the partitions.

t7d's whole sign-off
--------------------

t7d ran the whole sign-off with ``--record`` from a checkout of 84e07ed (the bench there is the
one before its run time was cut). Verdict: SIGNOFF OPEN, 26 checks pass, open: slack,
electrical, levels; nothing fails.

==============================  ===========================  ===========================
Figure                          t7b                          t7d
==============================  ===========================  ===========================
Hold, func, SS / TT / FF        -1.1 / -0.4 / -7.8 ps        PHY pins only / PHY pins
                                                             only / +3.6 ps
Hold, shift, SS / TT / FF       -1.1 / -0.4 / -7.8 ps        +11.0 / +15.4 / +3.6 ps
PHY pins through r6's views     -12.9 / -14.0 ps at SS       -12.9 / -14.0 ps at SS
Slew over 320 ps at SS          20 pins (391.2 ps)           2 pins (359.9 ps)
Placed cells                    25,181                       25,565
DRC, LVS, routing, clocks       pass                         pass
IR drop                         1.03%                        0.91%
Power at TT                     201.7 mW                     71.0 mW (see below)
==============================  ===========================  ===========================

t7d's power and IR drop count each partition by its Liberty view only. The run found no sign-off
of the partition for its GDS, which it reached through another folder than t7b's run did (the
same file), so its levels check reads "no run of its own has judged this GDS" and the four
partitions' own 32.67 mW each are left out. t7b's 201.7 mW is the figure to use.

The flat checks on t7d with r6 match t7b's but for hold: clk_core +17.5 ps setup and +10.7 ps
hold at SS, the PHY window -45.2 / -42.2 ps at SS and -14.3 / -11.8 ps at FF, clk_core skew
139.0 ps and insertion 885.6 ps at SS; SLVT 15.0% of the top's 25,565 cells.
