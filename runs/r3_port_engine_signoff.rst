r3: sign-off of the routed port engine
======================================

The sign-off command ran once in full on r3's routed partition (``signoff run
signoff/port_engine.toml -D run=r3``, from commit 1ae5b6d, whose partition RTL is b16f19a's), in
both modes and at SS, TT and FF, in 75 minutes beside other runs. Its verdict::

    SIGNOFF FAIL port_engine (not signed off): 18 passed; failed: mutants, rtl, structure,
    crossings, slack, clocks, electrical, exceptions, record; open: size

==================  =========  ====================================================================
Check               Verdict    Figure or cause
==================  =========  ====================================================================
lock, design        pass
bench               pass       16 of 16 items, FIGURE port_mpx_per_s 510
coverage            pass       lines 99.6%, branches 99.5%
gatesim             pass       24 of 24, synthesized and final netlists, from three random starts
                               and from all ones
equiv               pass       final netlist equals the synthesized one (scan enable at 0)
placement, macros   pass       utilization 55.8%, 107,403 placed cells
grid, routing       pass       0 router markers, 557,913 um of signal wire
power, ir           pass       42.0 mW in the workload run, static drop 0.36% (limit 1.0%)
drc, lvs            pass       20,594 markers in the 17 rules that stock blocks break too
parasitics, sdc,    pass
constrained,
corners
size                open       98,435 cells without buffers and ties, against 84,000
structure           fail       ``cs_err[3]`` is a constant output; listed as the reserved bit in
                               59d1b80, and the rerun passes
crossings           fail       the core reset into the transmit side's reset synchronizer had no
                               entry; listed in 59d1b80, and the rerun passes
mutants             fail       24 of 30 (80%) and 13 of 20 control (65%), the partition's own draw
rtl                 fail       717 of 14,304 registers' next states differ from the RTL in the
                               proof; 406 RTL and 519 netlist registers have no partner
slack               fail       the PHY window at every corner (setup -71.7, hold -55.6 ps at SS);
                               hold -12.4 ps at one scan input; shift-mode PHY pins -373.7 ps
clocks              fail       clock-pin slew 173.7 ps at TT (limit 60), 59 pins
electrical          fail       35 pins over the 320 ps slew at SS, worst 415 ps
exceptions          fail       the falling-select-edge false path matches no path
record              error      runs/signoff.csv has no row; the run was made without --record
==================  =========  ====================================================================

The structure and crossings faults were in the configuration: the port's four-bit error field
holds a reserved bit, and the transmit side's reset synchronizer takes the core reset and the
link's flush request. ``signoff run signoff/port_engine.toml --only structure,crossings -D run=r3``
on 59d1b80 then passed both. The shift-mode reset entries were dropped at the same time, because
the crossings check does not search shift mode.

The register proof of ``rtl`` is not understood yet. The same netlist passes the gate-level bench
from every start and is proved equal to its synthesized source, so the first suspect is the
register merging of synthesis, which leaves RTL registers without a partner. It was not read
further in this run.

Not run here: the size check on the reduced RTL, which passes on r4 (68,362 cells); the
partition's mutants on the reduced RTL.
