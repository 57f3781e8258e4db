Runs
====

Each run is one snapshot of committed RTL taken through the flow under ``build/flow/<run>``. Timing
is at the slow corner on placement-estimated wires with ideal clocks until a tree is built.
Hold, overflow and DRC columns stay empty until those stages run.

=====  ===========  ========  ===========  =========  ==========  ====  ========  ===  ===============  =========================
Run    Level        RTL       Stage        WNS (ps)   TNS (ps)    Hold  Overflow  DRC  Area (um2)       Record
=====  ===========  ========  ===========  =========  ==========  ====  ========  ===  ===============  =========================
r1     port_engine  8fb761a   synthesis    ..         ..          ..    ..        ..   12,533 cells     r1_port_engine_synthesis
r2     port_engine  91b75df   placement    -17.2      -559.2      ..    ..        ..   14,944 design    r2_port_engine_place
r2     hasel_dsc    91b75df   placement    -1,262.7   -9,912.2    ..    ..        ..   779.8 x 294.0    r2_hasel_dsc_place
=====  ===========  ========  ===========  =========  ==========  ====  ========  ===  ===============  =========================

The partition's WNS is that of clk_core; its TNS includes one scan input of the transmit chain
(-491.6 ps) that only the flow's own sessions time. The top's WNS comes from scan inputs that cross
the die to the partitions, and its placement failed the supply check (see its record).
