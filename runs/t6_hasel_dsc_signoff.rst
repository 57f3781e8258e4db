t6: the top's sign-off, every group
===================================

Every check of the top's sign-off was run on t6 (the top of 14700a2 routed on r5's views), in
seven groups with ``--only``, each with its own output folder, because a whole run on a loaded
machine would have taken over three hours (DRC alone took 115 minutes on 392 of 1,960 windows).
Being split, the run wrote no record, and its goals check had no bench figure to read.

==============================  ======================================  ===============================
Group                           Checks                                  Result
==============================  ======================================  ===============================
layout                          placement, macros, grid, routing        all pass
decks                           drc, lvs                                both pass (0 judged markers)
power                           power, ir, antenna                      201.5 mW at TT; IR 1.03% VDD,
                                                                        0.98% VSS (at most 2%);
                                                                        antenna N/A (no kit rules)
function                        design, bench, coverage, gatesim        gatesim fails 0 of 24
logic                           size, equiv, rtl, structure,            rtl, structure and crossings
                                crossings, frozen                       fail
timing                          corners, parasitics, slack, clocks,     slack, clocks and electrical
                                electrical, sdc, constrained,           fail
                                exceptions
project                         lock, mutants, levels, goals, faults,   mutants 26 of 30 and 20 of 20;
                                rebuilt                                 levels fails, goals errors
==============================  ======================================  ===============================

Findings and what was done
--------------------------

* structure: 7 constant APB read bits and 12 unread APB inputs were not listed. They are the
  bits that no register uses, and are now listed with their reason; a rerun of structure on t6
  passes 7 of 7.
* crossings: 121 crossings had no entry (status levels, alive flags, handshake acknowledges, the
  top bit of each Gray pointer, which synthesis shares with the binary count, scan inputs into
  the partitions, and the partitions' reset pins). They are now listed; a rerun on t6 passes
  10 of 10.
* rtl: 52 differences in the random runs, the 13 always-zero bits of the parameter word at each
  partition's ``cfg_wr_data`` in cycle 0. Synthesis made those held registers constants, while
  the RTL keeps their power-up value. The RTL of 1a9a6f3 stops sending those bits through the
  crossing, and 12c0179 ties them at the top.
* gatesim: every run from a random start stops at the first clock edge on an assertion inside
  the partition's RTL (``pe_ssm.sv`` queue_depth), whose disable is the stream reset, made from
  flip-flops that are still random then. At the top the partitions are simulated as RTL. The
  partition's own gate-level runs pass. Not mended yet.
* slack: -2,347 ps on the PHY pins, through wrong output-stage arcs in r5's views (mended in the
  views since); 4.6 ps of hold at FF on 15 line-buffer scan inputs and 1.8 ps at TT on
  ``scan_in[94]``.
* clocks: 62 clk_pix pins of the FIFOs of ports 0 and 1 at up to 235.9 ps of slew at TT, whose
  leaf buffers sat 90 to 130 um away. The top's tree now moves such leaves among their registers.
* electrical: test_mode unbuffered (2.6 ns at the reset synchronizers), three spine drivers over
  their capacitance limit, and no port buffers on the 76 PHY outputs. test_mode and the port
  buffers are handled in t7's floorplan, and a 320 ps slew limit on the whole design now reaches
  the partitions' and memories' pins, which had none.
* levels fails because the partition's run is not PASS; goals needs one run that holds the bench.
