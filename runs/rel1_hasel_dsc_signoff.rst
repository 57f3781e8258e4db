rel1 sign-off: the top in the release run (not finished when recorded)
=====================================================================

The top's whole sign-off in the release run rel1 (``signoff run signoff/hasel_dsc.toml -j 6 -D
run=rel1 --record --out build/flow/signoff/rel1/hasel_dsc``, started by ``make -j2 signoff`` at
19:30 after the top's build) had not ended when this record was written at 21:15: its DRC (306 of
392 windows done) and levels items had not reported, so no verdict, power figure or
runs/signoff.csv row of the top's run is recorded here. The top's build repeated t10 (the
synthesized and routed netlists have t10's MD5 sums, 0a45e2f9... and a2f147fe...).

The tool's lines so far::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 64 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  design       14 of 14 items passed, 81 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        21 of 21 items passed, 997 s
  PASS  crossings    10 of 10 items passed, 1014 s
  PASS  placement    4 of 4 items passed, 1244 s
  PASS  coverage     11 of 11 items passed, 1353 s
  PASS  grid         7 of 7 items passed, 1366 s
  PASS  gatesim      24 of 24 items passed, 1366 s
  PASS  lvs          7 of 7 items passed, 1667 s
  PASS  parasitics   3 of 3 items passed, 1746 s
  PASS  electrical   13 of 13 items passed, 1746 s
  OPEN  slack        34 of 39 items passed, 1747 s
  PASS  corners      11 of 11 items passed, 1747 s
  PASS  power        9 of 9 items passed, 1835 s
  PASS  constrained  19 of 19 items passed, 2135 s
  PASS  clocks       19 of 19 items passed, 2135 s
  PASS  exceptions   3 of 3 items passed, 2135 s
  PASS  sdc          26 of 26 items passed, 2136 s
  PASS  macros       15 of 15 items passed, 2237 s
  PASS  ir           2 of 2 items passed, 2686 s
  PASS  routing      6 of 6 items passed, 3182 s
  PASS  rtl          7 of 7 items passed, 3258 s
  PASS  mutants      2 of 2 items passed, 3426 s

Open: slack on the 72 PHY pins through the partition's Liberty view, -9.8 ps of setup and -11.1 ps
of hold at SS (u_port2/phy_data[13], u_port1/phy_data[4]), -4.8 / -2.9 ps at TT and -1.2 ps of
setup at FF, as on t10; every other setup, hold, recovery and pulse-width item passes. The power
check counted each partition with the 35.13 mW of its own run, the partitions' GDS having the
digest that the partition's run judged. Static IR drop at the top: 1.11% on VDD (7.74 mV) and
1.06% on VSS (7.39 mV), against 2.0% (ir logs of the run).

The project's checks on the same build (``make checks``, run by ``make signoff``) all passed:
flat timing at SS (+2.1 / +1.1 ps, the PHY window) and FF (+6.4 / +2.3 ps), the per-port PHY
table at SS and FF (72 of 72 pins), clk_core 85.7 ps skew and 513.1 ps insertion, tx_clk 51.1 /
205.0 ps, area and channels (10.90 / 10.90 / 10.47 um), SLVT 17.5% / 16.3%, reset-x 42 of 42,
scan flush 23 + 104 chains, and the hold cuts at SS and FF. The views of both levels were
written (the top's LEF by the abstract script of fb54e33, see doc/integration.rst, Open items).
