b4: the top with the band's output stages, routed, and its sign-off
===================================================================

b4 is the first routed top with the output stage in the band under each partition (the
specification, *Output stage and forwarded clock*, *The stage in the top's band*). It was built
from the flow of 555b581 with ``make hasel_dsc-views hasel_dsc-gds hasel_dsc-reports RUN=b4
THREADS=8``: the top from synthesis, through the default ECO rounds, to its views. The
partition's folder is rel1's, copied in with its files' dates and with the run name in its stage
stamps changed, so no partition stage ran; the partition's RTL and flow are the same at 555b581.
Its sign-off was rel1's, copied beside the top's run for the top's levels item.

Why b3 broke at global route
----------------------------

b3's global-route stage met 1,323 hold misses, the worst -656.1 ps. The stage was run again on
b3's tree-stage database in a session of its own, with the same constraints, up to the parasitics
of global routing, and its worst hold path read (SS)::

  wire3332/Y (BUFx24_ASAP7_75t_L)          77.0 fF            38.0    56.5 ^
  clkbuf_regs_0_/A (BUFx12_ASAP7_75t_L)            1631.5   541.8   598.2 ^
  ...
  clkbuf_3_5_0_pclk_regs/Y (BUFx12_ASAP7_75t_L)   79.9 fF   35.4   959.7 ^
  clk_balance_clkbuf_4_10__f_pclk_regs_1/A          866.2   288.7  1248.4 ^
  ...
  u_cfg_bcast/u_word_sync/held_data[20]$_DFFE_PP_/CLK                 1482.4
  slack (VIOLATED)                                                    -656.1

The capture clock is ``pclk``, 1.48 ns late, on two wires of 542 and 289 ps. Their drivers
stand at y = 3.0 and 2.4 um, in the band, and their loads at y = 137.7 and 143.6 um, above the
partitions: the ``pclk`` tree ran 135 um down and back up. It went down because eight APB
read-data flops (``u_apb_regs/apb_prdata[0]``, ``[1]``, ``[4]`` to ``[8]``, ``[10]``) were placed
in the band under partition 0. Their pins stood on the west edge at y = 48.6 to 63.6 um, beside
the partition; global placement pulled the flops over it (``apb_prdata[0]`` at y = 9.2 um,
``[10]`` at 55.6 um) and legalization dropped them into the nearest free rows, the band's. On
rel1 the same pull had left 25 ``apb_regs`` buffers and inverters in the band, and no flop.

The fix in 555b581 puts the scan pins on the west edge's south part and the APB pins beside the
control strip that holds ``apb_regs``. On b4 global placement puts the read-data flops at
y = 206.1 to 216.4 um; after placement the band holds the band's own cells, the port buffers, the
taps, 77 scan input buffers and 46 wire buffers, and no register.

Results
-------

The tool's lines (``logs/5_cts.log``, ``logs/6_groute.log``, ``logs/7_eco*.log``)::

  5_cts:   [INFO RSZ-0046] Found 1364 endpoints with hold violations.   (worst -51.4 ps, 2,607 buffers)
  6_groute: [INFO RSZ-0046] Found 289 endpoints with hold violations.  (worst -2.4 ps)
  7_eco:   eco: input has worst hold 1.7 ps, 15 slew and 0 capacitance misses
  7_eco2:  eco: input has worst hold 4.6 ps, 17 slew and 0 capacitance misses
  7_eco3:  eco: input has worst hold 4.6 ps, 19 slew and 0 capacitance misses

``make band-timing RUN=b4`` on the tree stage gave every port the figures of b3: +3.2 / +5.0 ps
at SS through the partitions' views on estimated wires.

Detailed routing ended with no marker; each ECO round rerouted its nets to none. The ECO rounds
did not mend the slews (15, 17, then 19 misses before each round): repair's buffers on these nets
were legalized up to 52.4 um from where repair put them, over the partitions.

.. image:: b4_hasel_dsc_route.png

The picture shows the routed top: the four partitions on the band along the south edge, the
line buffers and FIFOs, and the logic in the spine and the west leg; since 555b581 no register
of ``apb_regs`` stands in the band.

Sign-off
--------

``signoff run signoff/hasel_dsc.toml -j 10 -D run=b4 --record --out
build/flow/signoff/b4/hasel_dsc`` on the tree of ac3d73d (the flow of 555b581; the signoff
configuration and the pending list as there), 06:21 to 07:52. Its verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 66 s
  PASS  structure    7 of 7 items passed, 75 s
  PASS  design       14 of 14 items passed, 75 s
  PASS  equiv        6 of 6 items passed, 77 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    10 of 10 items passed, 204 s
  PASS  placement    4 of 4 items passed, 223 s
  PASS  bench        21 of 21 items passed, 944 s
  PASS  grid         7 of 7 items passed, 1108 s
  PASS  coverage     11 of 11 items passed, 1198 s
  PASS  gatesim      24 of 24 items passed, 1240 s
  PASS  macros       15 of 15 items passed, 1408 s
  PASS  power        9 of 9 items passed, 1422 s
  PASS  parasitics   3 of 3 items passed, 1514 s
  FAIL  electrical   7 of 13 items passed, 1515 s
    fail slew/func/SS: 19 pins over; worst scan_out[68] 1.369 ns (at most 0.32), scan_out[91] 1.329 ns (at most 0.32)
    fail slew/func/TT: 19 pins over; worst scan_out[68] 1.363 ns (at most 0.32), scan_out[91] 1.319 ns (at most 0.32)
    fail slew/func/FF: 18 pins over; worst scan_out[68] 1.36 ns (at most 0.32), scan_out[91] 1.315 ns (at most 0.32)
    fail slew/shift/SS: 19 pins over; worst scan_out[68] 1.369 ns (at most 0.32), scan_out[91] 1.329 ns (at most 0.32)
    fail slew/shift/TT: 19 pins over; worst scan_out[68] 1.363 ns (at most 0.32), scan_out[91] 1.319 ns (at most 0.32)
    fail slew/shift/FF: 18 pins over; worst scan_out[68] 1.36 ns (at most 0.32), scan_out[91] 1.315 ns (at most 0.32)
  FAIL  slack        39 of 40 items passed, 1519 s
    fail pending/*: nothing fails under the pending row hasel_dsc:slack: remove the row
  PASS  corners      11 of 11 items passed, 1524 s
  PASS  clocks       43 of 43 items passed, 1953 s
  PASS  constrained  19 of 19 items passed, 1954 s
  PASS  exceptions   3 of 3 items passed, 1954 s
  PASS  sdc          26 of 26 items passed, 1955 s
  PASS  lvs          7 of 7 items passed, 1976 s
  PASS  ir           2 of 2 items passed, 2168 s
  PASS  mutants      2 of 2 items passed, 2259 s
  PASS  routing      6 of 6 items passed, 2754 s
  PASS  rtl          7 of 7 items passed, 2765 s
  PASS  drc          3 of 3 items passed, 5451 s
  FAIL  levels       0 of 1 items passed, 0 s
    fail port_engine: build/flow/signoff/b4/port_engine/report.json says PASS, but changed since: rtl/top/hasel_dsc.sv
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL hasel_dsc (not signed off): 26 passed; failed: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

It ended **SIGNOFF FAIL**, 26 checks passed. ``levels`` failed because the partition's
sign-off that b4 used is rel1's, and the tool finds that one of that run's inputs, the top's RTL
file ``rtl/top/hasel_dsc.sv``, has changed since (the band stage); the partition's design is
unchanged, but its own run has to be repeated on this tree before the top's item can pass. The
run wrote the top's figures to runs/signoff.csv (setup +0.878 ps, hold +4.565 ps, block power
212.978 mW against rel1's 212.818 mW).

The PHY window passes at the top through the partitions' views. The worst output slacks are the
band's pins: +0.9 ps of setup (``phy0_data[1]``) and +5.9 ps of hold (``phy3_data[10]``) at SS,
+3.4 / +10.1 ps at TT and +5.8 / +11.9 ps at FF; every other setup, hold, recovery and
pulse-width item passes in both modes (worst elsewhere +4.6 ps of hold at FF, a line-buffer
write input). The slack item failed only on the project's pending row for it, under which nothing
fails any more; the row is removed.

Electrical fails on slew, 19 pins at SS and TT and 18 at FF, in both modes:

* ``scan_out[68]`` and ``scan_out[91]``, 1.369 and 1.329 ns at SS: the ends of the transmit chains of
  ports 2 and 3 now leave the band under their partitions. Repair buffered them up the channel
  between partitions 1 and 2 (BUFx24 at x = 344.1, y = 58.0 um for ``[68]``), and that last buffer
  drives the 450 um to the pin at y = 164.0 um on the west edge.
* 15 repair buffers on scan inputs, 330 to 754 ps at their inputs: the scan input pins now stand
  beside partition 0, so that their nets run from the band under it (where their port buffers
  land) up to the partition's north edge.
* ``u_test_mode_rst_fifo_core/A``, 328.7 ps: a link of the chain of the synchronizers' test-mode
  buffers, which runs in name order and which the placer lengthened.

The project's checks
--------------------

``make -k checks RUN=b4 CHECK_THREADS=1`` and, after the flat check's change, its two flat
sessions again (861d4da's ``scripts/flat_open.tcl``, same netlists and SPEF)::

  check_area: PASS, hasel_dsc utilization 10.8% (25247 cells), channels 10.90, 10.90, 10.47 um (at most 12.0)
  cell_mix: PASS, SLVT 16.3% of 25247 cells (at most 32%)
  flat_timing: PASS, slow setup WNS 0.9 ps, hold WNS 5.9 ps over 12 groups, 0 unannotated drivers
  phy_table: PASS, slow 4 of 4 ports pass, offsets -30.6 to 35.6 ps, worst PHY setup 654.2 ps, hold 679.3 ps
  clock_tree: PASS, slow clk_core skew 91.8 ps, insertion 522.9 ps; tx_clk worst skew 53.6 ps, insertion 206.8 ps
  flat_timing: PASS, fast setup WNS 5.8 ps, hold WNS 4.5 ps over 12 groups, 0 unannotated drivers
  phy_table: PASS, fast 4 of 4 ports pass, offsets -14.6 to 20.7 ps, worst PHY setup 655.3 ps, hold 710.3 ps
  reset_x: PASS, 42 of 42 outputs known after reset
  scan_flush: PASS, hasel_dsc 104 of 104 chains shift clean, longest 568 flops (at most 700), 0 scan flops on no chain
  exceptions_hold: PASS (hasel_dsc, slow)
  exceptions_hold: PASS (hasel_dsc, slow)
  exceptions_hold: PASS (hasel_dsc, fast)
  exceptions_hold: PASS (hasel_dsc, fast)

Each corner's two ``exceptions_hold`` lines are the function and shift modes. The scan flush
shifts the four transmit chains (22, 45, 68, 91) through the partition's 425
flops and the band's 18, 443 in all.

The first pass of ``make checks`` failed two checks on the design as built, and both checks were
changed:

* ``cell_mix`` counted the band's 72 SLVT pin flops as flops that must be RVT; they are SLVT by
  design, as the partition's output stage's are, and are now left out by name (35c3dfb).
* ``flat_timing`` failed ``tx_clk`` setup by 208.3 ps at SS (153.9 ps at FF) on the 72 band
  flops: the partition's multicycle of 0 to its PHY pins, set in flat timing as a ``-through`` at
  each partition pin, moved the capture of the band's flops a cycle early. A partition's
  exception to its own port now keeps to paths that end at the top's outputs (861d4da); the
  band flops' paths from the partition then pass with +1250.0 ps of setup and +46.8 ps of hold at
  SS.

Per-pin figures (``phy_table``, 72 pins): window slack +0.9 to +3.8 ps of setup and +5.9 to
+8.5 ps of hold at SS, +5.8 to +8.4 and +11.9 to +14.1 ps at FF. The worst figures equal
sign-off's to 0.1 ps, since the window is now timed on the top's own cells in both.

b5: the west pins beside the spine and the leg, planned repeaters
------------------------------------------------------------------

Two causes of b4's slews lay in the floorplan, and c1277db (merged as 851d151) changes both:
every west pin stands between the partitions' north edge and the die's top corner, so that no
pin's net runs beside partition 0, and each transmit chain's end reaches its pin through
repeaters on a planned path (in the band at the channel west of its partition, up that channel,
west along the spine every 100 um, and beside the pin; port 0 climbs at the core's west edge).
Held, the repeaters stopped the tree stage's repair (RSZ-3006); they are left free. b5 is that
flow, ``make hasel_dsc-views ... RUN=b5 THREADS=4`` from b4's synthesis with rel1's partition,
judged at global route::

  band: scan_out[68] through 6 repeaters, (348,4) (348,138) (248,138) (148,138) (48,138) (5,220)
  band: scan_out[91] through 8 repeaters, (524,4) (524,139) (424,139) (324,139) (224,139) (124,139) (24,139) (5,231)

After placement the band holds its own cells, the port buffers, the taps, 4 input buffers and 1
wire buffer. At global route, against b4 at the same stage:

=====================================  ==========================  ==========================
At global route (SS, flow's report)    b4                          b5
=====================================  ==========================  ==========================
Slew misses over 320 ps                6, worst 2,199 ps           6, worst 404 ps
``scan_out[68]``, ``scan_out[91]``     2,199 / 2,098 ps            under 320 ps
Test-mode chain, FIFOs' core reset     382 ps                      399 ps
Hold misses before repair              289, worst -2.4 ps          282, worst +1.1 ps
Overflow, wirelength                   0, 518,469 um               0, 489,248 um
=====================================  ==========================  ==========================

b5's six misses are 345 to 404 ps: the test-mode chain's link from ``u_test_mode_rst_core`` at
x = 28.5 um to ``u_test_mode_rst_fifo_core`` at x = 224.9 um (196 um), two repair buffers in the
band fed from the spine (at x = 74.9 and 692.9 um), two gates of the core reset's synchronizer,
and the scan input of port 0's first band flop. The test-mode chain runs in name order and needs
a repeater on links as long as this one; the others are left to the ECO rounds, which cleared
rel1's two. b5's detailed routing was stopped to free its cores.

b6 takes b5's placement (its files copied with their dates) through the tree stage and global
route with the flow of 174d052, whose tree stage gives a test-mode link over 100 um a held
repeater in its middle::

  trunk: test-mode link to u_test_mode_rst_fifo_core, 197 um, repeated at (126.7, 170.4)
  trunk: 1 test-mode links over 100 um repeated

At global route three slew misses are left: the two repair buffers in the band (404 and 373 ps)
and the scan input of port 0's first band flop (345 ps). Overflow 0, 24,907 cells, hold after
repair +9.6 ps. b6 was not routed.

What failed or was not checked
------------------------------

* Sign-off's ``electrical`` item, above. It stands in the pending list with these figures.
* Sign-off's ``levels`` item, above: the partition's run on this tree was not made.
* ``make check-cases`` stops at its good stand-in: the small flat design models the r6
  multiplexer stage, which the partition's present constraints (a multicycle of 0 to the PHY
  pins) time a cycle early, -1392.9 ps at SS, with or without 861d4da. The cases after it did not
  run in this session.
* The flat check's change (861d4da) has not been seen to fail on a case of its own.
* The top's ``make check-floorplan-top`` was run on b4's tree stage: 39 of 39 items pass (ac3d73d).
* Not run on b4: ``make check-window`` (it ran on the RTL of 555b581: the design passes 12 of 12
  runs, each delayed case fails 12 of 12, 1094 s with 3 jobs), the top's views in a later session.
