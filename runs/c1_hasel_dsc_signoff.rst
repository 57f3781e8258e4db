c1: the top's slews closed, both levels through sign-off
=========================================================

c1 is the top with the band's output stages built with the flow of 37bc900 to eeb8824, and
both levels through their sign-off runs in one folder. The partition's folder is rel1's, copied
in with its files' dates and the run name in its stage stamps changed; no partition stage ran.
The top's folder is b6's (b5's placement, b6's tree stage and global route), copied the same
way, so that the top's run started at the tree stage, whose script had changed. The commands
were ``make RUN=c1 THREADS=8 hasel_dsc-groute`` and then ``make RUN=c1 THREADS=8 views``; the
partition's sign-off ran beside the top's build, as ``make -j2 signoff`` runs it.

Why b4 to b6 kept slew misses
-----------------------------

b6 at global route left three misses (345 to 404 ps at SS). Each was a net from above the
partitions into the band: port 0's and port 3's ``scan_en`` branches and the scan input of port
0's first band flop. Repair had buffered them where it found rows, and the last buffer above the
partitions drove 207 to 215 um down the core's west or east edge, where no row lies, and along
the band::

  wire6167 (2.6, 137.7) -> wire3299 (74.9, 3.0)     scan_en of port 0, 373 ps at SS
  wire3252 (614.8, 138.2) -> wire6115 (692.9, 3.0)  scan_en of port 3, 404 ps at SS
  wire6170 (2.6, 138.2) -> band0 g_pin[16] SI       port 0's transmit chain, 345 ps at SS

The tree stage of 37bc900 gives each band's ``scan_en`` and its first flop's scan input
repeaters on a planned path: at the spine above the nearest passage (the strip west of
partition 0 or a channel between partitions), at the passage's foot in the band, and among the
loads. The buffers that fed only these loads are removed::

  trunk: port 0's scan_en (18 pins, 1 nets, 1 buffers removed) from net3195 through 3 repeaters, (5,137) (5,4) (84,4)
  trunk: port 0's scan_in (1 pins, 1 nets, 1 buffers removed) from port_scan_out\[91\] through 3 repeaters, (5,138) (5,4) (75,4)
  trunk: port 3's scan_en (18 pins, 1 nets, 1 buffers removed) from net3148 through 3 repeaters, (524,139) (524,4) (611,4)

Global route then had no slew or capacitance miss, no overflow and +9.8 ps of hold after
repair. Detailed routing (28 minutes) ended with no marker. On the routed layout's parasitics
the first ECO round found ten slew misses (the flow's view, SS to FF), the worst 413.7 ps at
``u_band0/u_scan_repeater2/A``: the link from port 0's band up the west strip to its scan output
pin, which the tree stage's repeaters left as one net of about 250 um. Repair buffered it, and
legalization moved its buffer 51 um off partition 0 to the spine, where the net kept 196 um.

The ECO rounds of bada3c3 split such a net: a net of one load over 150 um whose two L-shaped
paths both cross a partition gets a buffer at the point of its path nearest the middle that lies
on no partition::

  eco: input has worst hold 0.7 ps, 10 slew and 0 capacitance misses
  eco: net6368 split at (4.4, 136.8) um, 196 um from its driver
  eco: input has worst hold 5.0 ps, 3 slew and 0 capacitance misses      (round 2)
  eco: input has worst hold 5.6 ps, 0 slew and 0 capacitance misses      (round 3, passed on)

Three problems of the ECO stage came up on the way, and each is mended in the committed script:

* The first round stopped in detailed routing with DRT-1231 (``u_apb_regs/...stored[9]/SI`` had
  no access point), at a flop beside the round's new buffers, on a net the round had not
  touched. The nets of every cell within 1 um of a new, resized or moved one now lose their wires
  too (3,286 nets in round 1), and a DRT-1231 stop routes again with a wider reach.
* The next attempt stopped at the supply check: the tree stage's held test-mode link repeater
  (174d052) has no supplies, since global_connect skips held cells. The ECO round joins them
  (fb14a16). The tree stage itself still leaves them unjoined, so that ``ECO=0`` would stop at
  the final stage's supply check; this is open.
* The split buffer was named after the round's file (``7_eco_split1``), which begins with a
  digit. The written netlist leaves such a name unescaped and sign-off's Verilog reader refused
  it (rtl, structure, crossings and equiv errored in the first top sign-off). eeb8824 names them
  ``eco_split<n>``. c1's three ECO databases were renamed to those names by a short odb script
  (two objects each) and their stage stamps rewritten for the new script, and the final stage ran
  again on them; no cell, wire or placement changed.

Results
-------

=====================================  ==========================  ==========================
Top (SS unless noted)                  b4                          c1
=====================================  ==========================  ==========================
Slew misses at global route            6, worst 2,199 ps           none
Slew misses before ECO round 1         15                          10, worst 413.7 ps
Slew misses at sign-off                19                          none
Final cells                            25,247                      25,062
Sign-off, PHY window at SS             +0.9 / +5.9 ps              +1.5 / +5.6 ps
Sign-off verdict                       FAIL, 26 passed             PASS, 29 passed
Flat clk_core skew / insertion (SS)    91.8 / 522.9 ps             100.5 / 515.2 ps
=====================================  ==========================  ==========================

.. image:: c1_hasel_dsc_route.png

The picture shows the routed top. Every west pin now stands between the partitions' north edge
and the die's top corner (851d151); the band under each partition holds its output stage, the
port buffers and the planned repeaters.

Sign-off
--------

The partition's run, ``make RUN=c1 SIGNOFF_JOBS=6 build/flow/signoff/c1/port_engine.verdict``
(``signoff run signoff/port_engine.toml -j 6 -D run=c1 --record``) on the tree of 37bc900, 08:28 to
09:38, beside the top's tree stage and routing::

  SIGNOFF PASS port_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in runs/signoff.csv are rel1's to the last digit, as its layout is. The top's run,
``signoff run signoff/hasel_dsc.toml -j 10 -D run=c1 --record --out build/flow/signoff/c1/hasel_dsc``
on the tree of eeb8824 with an empty pending list (61bcbc2), 12:22 to 13:42::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  size         2 of 2 items passed, 51 s
  PASS  structure    7 of 7 items passed, 61 s
  PASS  equiv        6 of 6 items passed, 64 s
  PASS  design       14 of 14 items passed, 70 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    10 of 10 items passed, 396 s
  PASS  bench        21 of 21 items passed, 681 s
  PASS  coverage     11 of 11 items passed, 954 s
  PASS  gatesim      24 of 24 items passed, 1036 s
  PASS  grid         7 of 7 items passed, 1163 s
  PASS  placement    4 of 4 items passed, 1237 s
  PASS  power        9 of 9 items passed, 1321 s
  PASS  macros       15 of 15 items passed, 1343 s
  PASS  parasitics   3 of 3 items passed, 1394 s
  PASS  electrical   13 of 13 items passed, 1395 s
  PASS  slack        39 of 39 items passed, 1398 s
  PASS  corners      11 of 11 items passed, 1403 s
  PASS  mutants      2 of 2 items passed, 1603 s
  PASS  lvs          7 of 7 items passed, 1703 s
  PASS  constrained  19 of 19 items passed, 1871 s
  PASS  clocks       43 of 43 items passed, 1871 s
  PASS  exceptions   3 of 3 items passed, 1871 s
  PASS  sdc          26 of 26 items passed, 1872 s
  PASS  ir           2 of 2 items passed, 1942 s
  PASS  rtl          7 of 7 items passed, 2186 s
  PASS  routing      6 of 6 items passed, 2364 s
  PASS  drc          3 of 3 items passed, 4814 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hasel_dsc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels end **SIGNOFF PASS**. The top's levels item passes on the partition's c1 run, and
electrical on every pin in both modes at SS, TT and FF. The PHY window is the worst setup and
hold at the top, through the partitions' views: +1.5 ps of setup (``phy3_data[3]``) and +5.6 ps of
hold (``phy0_data[8]``) at SS, +3.8 / +9.8 ps at TT and +6.1 / +11.7 ps at FF; elsewhere the
worst hold is +13.4 ps at SS and +5.6 ps at FF (``u_apb_regs/snapshot_set[344]``). Block power
212.946 mW (b4: 212.978 mW), wirelength 443,368 um (b4: 472,944 um).

A first top run at 12:03, on the databases before the renaming, stopped with ERROR in rtl,
structure, crossings and equiv (the digit-led names, above) and was ended.

The project's checks
--------------------

``make -k checks RUN=c1 CHECK_THREADS=1`` beside the top's sign-off, and ``make check-cases``::

  check_area: PASS, hasel_dsc utilization 10.7% (25062 cells), channels 10.90, 10.90, 10.47 um (at most 12.0)
  cell_mix: PASS, SLVT 16.5% of 25062 cells (at most 32%)
  flat_timing: PASS, slow setup WNS 1.5 ps, hold WNS 5.6 ps over 12 groups, 0 unannotated drivers
  phy_table: PASS, slow 4 of 4 ports pass, offsets -30.9 to 35.0 ps, worst PHY setup 654.9 ps, hold 679.0 ps
  clock_tree: FAIL, slow clk_core skew 100.5 ps, insertion 515.2 ps; tx_clk worst skew 53.9 ps, insertion 206.8 ps
  flat_timing: PASS, fast setup WNS 6.1 ps, hold WNS 4.6 ps over 12 groups, 0 unannotated drivers
  phy_table: PASS, fast 4 of 4 ports pass, offsets -14.8 to 20.4 ps, worst PHY setup 655.6 ps, hold 710.2 ps
  reset_x: PASS, 42 of 42 outputs known after reset
  scan_flush: PASS, port_engine 23 of 23 chains shift clean, longest 568 flops (at most 700), 0 scan flops on no chain
  scan_flush: PASS, hasel_dsc 104 of 104 chains shift clean, longest 568 flops (at most 700), 0 scan flops on no chain
  exceptions_hold: PASS (hasel_dsc, slow)     (function and shift modes)
  exceptions_hold: PASS (hasel_dsc, fast)     (function and shift modes)
  check-cases: the good stand-in passes; 12 cases fail as they should

The partition's area and cell-mix lines are rel1's (55.8%, SLVT 17.5%).

What failed or was not checked
------------------------------

* The project's ``clock_tree`` check fails at SS: ``clk_core`` skew 100.5 ps against 100
  (insertion 515.2 ps). A session on the same netlists and SPEF listed the earliest sinks by late
  latency::

    EARLY sinks under 415.1 ps: 2
    EARLY    414.6 u_lb_spine_port1/port_rd_data[29]$_DFF_P_/CLK <- clk_core_leaf_66/Y
    EARLY    414.6 u_lb_spine_port1/port_rd_data[28]$_DFF_P_/CLK <- clk_core_leaf_66/Y
    EARLY    415.8 u_lb_spine_port1/port_rd_data[12]$_DFF_P_/CLK <- clk_core_leaf_65/Y
    LATE    515.2 u_port2/u_code/g_buffer_slice[1].g_buffer_slot[2].g_buffer_pixel[2].pixel_q[22]$_DFF_P_/CLK

  Two flops on one leaf of the top's own register tree miss by 0.6 ps; the latest sink is inside
  partition 2, as on b4. b4's earliest top register was at 431.1 ps; c1's placement is b5's,
  whose west pins moved. The leaf has not been padded.
* The design review's B7 asks 2 ps a side of the window; c1 gives +1.5 ps of setup at SS.
* c1 is not a clean build: the partition's and the top's early stages were copied with their
  stamps, and the three ECO databases had two names changed after the rounds (above). A clean
  ``make -j2 signoff`` of eeb8824 has not been run.
* The tree stage creates the test-mode link repeater held and without supplies; only the ECO
  rounds join them, so ``ECO=0`` would stop at the final stage's supply check.
* ``make check-floorplan-top`` ran on c1's tree stage (43 of 43), before the ECO rounds added
  their buffers; ``make check-window`` and ``make check-insertion`` were not run on c1.
