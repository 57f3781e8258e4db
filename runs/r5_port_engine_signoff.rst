r5: sign-off of the routed port engine
======================================

Sign-off ran on r5 in three groups beside one another (``signoff run signoff/port_engine.toml
--only ... -D run=r5``, from commit 1e76af5 for layout and logic and with the shift constraints of
the following commit for timing), which took 33 minutes for the longest. A run with ``--only``
gives a partial verdict and writes no record. The sources, bench, coverage and mutant checks ran
on the same RTL with the bench of a848baf.

==================  =========  ====================================================================
Check               Verdict    Figure or cause
==================  =========  ====================================================================
lock, design,       pass       top 26 of 30 and 20 of 20 control, partition 26 of 30 and 15 of 20
bench, coverage,               (bench of a848baf)
mutants
size                pass       67,576 logic cells of 72,331
gatesim             pass       24 of 24, synthesized and final netlists
equiv, structure,   pass       12,850 registers proved against the synthesized netlist; 243
crossings                      crossings
rtl                 open       384 of 12,859 registers' next states differ from the RTL
placement, macros,  pass       utilization 56.7%, 413,270 um of wire, 0 router markers
grid, routing
drc, lvs            pass       0 markers judged, 16,483 in the rules that stock blocks break too
power, ir           pass       32.65 mW in the workload run at TT, drop 0.67% on VDD (limit 1.0%)
antenna             n/a        the kit's technology LEF has no antenna rules
corners,            pass
parasitics, sdc,
constrained
clocks              pass       skew 82.5 ps, latency 329 ps, clock-pin slew 51.2 ps at TT
exceptions          pass       once the stale row of r3 is off the pending list
slack               open       the PHY window: setup -48.1 / hold -41.0 ps at SS, -29.6 / -22.2 at
                               TT, -19.7 / -12.7 at FF; shift mode +4.46 ns / +5.1 ps at SS
electrical          open       the 19 PHY outputs have no port buffer; 6 enable pins at 321.9 ps
==================  =========  ====================================================================

From the timing group's report::

    fail output_setup/func/SS: -0.048129 ns (at least 0), tx_clk to phy_data[14]; 18 of 105
         endpoints miss
    fail output_hold/func/SS: -0.040953 ns (at least 0), tx_clk to phy_data[7]
    fail port_buffers: 19 ports meet logic with no buffer or pad between: fwd_clk, phy_ctrl[0], ...

The first timing group, run before the shift constraints cut the falling-edge flop's arcs, read
-358 ps in shift at SS on the same path as r3's. The project's own checks on r5: output
multiplexer select before data 119.2 ps at SS and 64.8 ps at FF, SLVT 17.2% with every flop RVT
and every tree buffer LVT, utilization 55.6%.
