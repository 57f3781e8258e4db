Design review
=============

The plan was reviewed twice before design work, by working concrete cases
through it and recomputing its budgets. Rows R1 to R13 come from the review of
the first plan, and rows S1 to S6 from the review of the revised plan. Each
row gives the failing case, its severity, the fix now in the specification,
and the test or run that covers it. Bench runs are named by the testbench's
``+test`` argument. The last column gives the result of one run of every
bench test in Verilator on the RTL of commit 3c496db (``ICH_ENTRIES`` = 8),
and "planned" where the run or check does not exist yet. A row is covered
only once its run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 18 12

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The size of group ``g-1`` is final at L3 of its third pixel, one
       cycle before L1 of group ``g`` needs its QP, so the first pixel of
       every group was coded with the previous QP.
     - serious
     - The next QP is computed for both outcomes of the group decision, which
       then only selects.
     - bench ``noise`` (cases ``noise`` and ``flat``) bit-exact against the
       model, whose trace gives every group's QP, and SS timing of the path
       after placement
     - ``noise`` passes, timing planned
   * - R2
     - Group decisions were used per pixel before they existed: history or
       prediction, midpoint prediction, history update order, and the
       write-back of a word whose last pixel starts a group.
     - serious
     - Decisions are made once per group at L3 of its third pixel. The
       history search runs early against the entries before the last update,
       and write-back waits for the decision of the group holding the word's
       last pixel.
     - bench ``dither`` (two-colour dither of period 4, so groups alternate
       history and prediction, and the ``blockpred`` case), bit-exact
     - ``dither`` passes
   * - R3
     - The balance FIFOs of the substream multiplexer, about 24,000 bits a
       port in flip-flops, were missing from the partition's budget.
     - serious
     - The balance FIFOs live in the rate buffer. Each word reserves its slot
       in stream order and is written out of order when complete. The commit
       bounds ``rc_model_size`` by what the macro holds.
     - first synthesis cell count of ``port_engine``, and bench ``highwater``
       (one substream at its largest, the others at their smallest) with a
       high-water assertion on the rate buffer
     - ``highwater`` passes, and the first synthesis has no balance FIFOs in flops (``pe_ssm`` and ``pe_ratebuf`` 9,121 cells for both slices), but the partition is over its size (open)
   * - R4
     - A 12 bpp chunk of 11,520 bits does not fit the 8,192-bit rate
       buffer, so releasing after whole chunks deadlocks.
     - serious
     - Cut-through transmission. A line is released once every slice holds
       the release threshold of it, and the transmitter may idle inside a
       chunk.
     - bench ``workload`` at 12 bpp with worst-case content (no overflow, no
       stall, throughput figure), and bench ``rates``
     - ``workload`` and ``rates`` pass, with 510.000 Mpx/s on the slowest port
   * - R5
     - A reset of one side of a two-clock FIFO moved a Gray pointer by
       several bits at once, left ``pix_ready`` high in core reset, or
       resent words after a transmit reset.
     - serious
     - A reset of either side resets both, and each side waits for its
       partner before it accepts. Minimum lengths are given in cycles of the
       slowest partner clock.
     - bench ``resets`` (each reset alone in mid-traffic at every offset,
       each at its minimum length, alone and together, from a random start)
     - ``resets`` passes
   * - R6
     - A stopped PHY or pixel source overflowed the rate buffers silently,
       releases sent as toggles were lost, and the framing never recovered.
     - serious
     - The port stops popping when a rate buffer lacks room for the groups
       in flight, back-pressure reaches ``pix_ready``, releases cross as a
       count, and a pixel word that the source withdraws is flagged.
     - bench ``stall`` on the ``highwater`` case (``tx_clk2`` stopped for
       10 us in line 0 and then run in eight short bursts, ``pix1_valid``
       low for 10 us in line 2): nothing
       lost, no flag, frames bit-exact, and a refused word that the source
       withdraws sets the overflow flag and aborts with exact recovery
     - ``stall`` passes
   * - R7
     - After a core reset alone the ports ran on default parameters while
       the registers still showed the committed set.
     - serious
     - The core copy is invalid after a core reset and is fetched again, and
       ``pix_ready`` stays low until then.
     - bench ``core_reset`` (commit, two frames, core reset at its minimum
       length at a random phase, later frames bit-exact)
     - ``core_reset`` passes
   * - R8
     - A commit had no frame-aligned point of use, so the tail of a frame
       could be coded with new parameters and the transmitter sampled a
       changing chunk size.
     - serious
     - Shadow copies loaded at a frame start, the chunk size carried with
       each release, and parameter writes refused while a commit is busy.
     - bench ``commit`` (commit swept from 200 cycles before to 200 after a
       frame's last pixel, ports skewed up to 64 words, writes during the
       commit)
     - ``commit`` passes
   * - R9
     - A marker error on one port misaligned the slices for good or stalled
       the scheduler.
     - serious
     - Markers are checked against the counters, and an error aborts the
       frame on every slice and restarts them at the next common ``sof``.
     - bench ``markers`` (short and long line, missing ``sol``, early
       ``sof`` on each port)
     - ``markers`` passes
   * - R10
     - With 60 and 8 ps of uncertainty on ``fwd_clk`` the 25 ps window
       closed, and an inverter on the clock tracks a data flop only loosely
       from FF to SS.
     - serious
     - All 19 pins of a port leave through one multiplexer each with
       ``tx_clk`` on the select. The window check carries 8 ps, leaving
       17 ps.
     - sign-off output setup and hold of ``phy*`` at SS and FF, and the per-port
       table from flat routed timing
     - planned
   * - R11
     - The top's budget left out the line-buffer pipeline and about 7,000
       hold buffers at the SRAM inputs.
     - minor
     - 32-bit pixel buses with equal stages for every port, packing beside
       the macros, and hold buffers counted in the top's area.
     - top synthesis and post-CTS cell counts against the budget
     - first synthesis about 17,300 cells, within the limit, and the post-CTS count planned
   * - R12
     - An odd chunk (975 bytes at 8.125 bpp) cannot be sent exactly as
       16-bit words.
     - minor
     - The last word of an odd chunk carries one byte, marked by
       ``phy_ctrl`` = 11.
     - bench ``rates`` (``fractional`` case with 25-byte chunks, every PHY
       word checked)
     - ``rates`` passes
   * - R13
     - The cell limits were read as 42,000 and 22,500.
     - none
     - No change. The limits are 56,000 and 30,000, synthesis may hold 1.5
       times that, and the outline follows the count at 54%.
     - starting-utilization check of the CI floorplan script
     - first floorplan at 54.0% effective utilization
   * - S1
     - The group equations did not follow the standard: ``a`` must be held
       for the group and ``R0`` and ``R1`` fed into the second and third
       predictions.
     - serious
     - Fixed in the specification and the model, and the loop is built as a
       chain through the group.
     - the model's decoder on every case (``model/hasel.py check``, 13
       cases), and
       benches ``noise`` and ``dither`` bit-exact against the model
     - model check passes, ``noise`` and ``dither`` pass
   * - S2
     - At 8 bpp a noisy slice runs ahead of a black slice on the same port
       by up to ``rc_model_size`` bits. When that passes its rate buffer's
       capacity the port stops popping, the black slice stops with it, and
       the line it must mark is never released.
     - serious
     - ``rc_model_size`` is bounded at commit from the rate buffer's
       capacity, and an 8 bpp set that fits is derived in *Coding
       algorithm*. The flip-flop fallback is dropped.
     - bench ``blackside`` (noisy slice A beside black slice B at 8 bpp,
       bit-exact), and bench ``smoke`` (a commit one above the bound refused with
       ``ERROR[18]``)
     - ``blackside`` and ``smoke`` pass
   * - S3
     - The output multiplexer can glitch at the falling select edge, where
       both inputs are equal, if either flop output moves as the select
       switches.
     - serious
     - A hazard-free multiplexer with the consensus term, and a timing check
       that the select switches before either flop output changes.
     - ``scripts/check_outmux.tcl`` on the routed database at SS and FF
     - retired with the multiplexer (see *Review of the output stage*)
   * - S4
     - Ports loading their shadows at their own ``sof`` could code one frame
       with different sets on different ports.
     - serious
     - All ports start a frame on one strobe, which loads every active copy
       or none, and never while a broadcast is in flight.
     - bench ``commit``
     - ``commit`` passes
   * - S5
     - A core reset fetched the editable registers, so it could load a set
       that was never committed.
     - serious
     - The core fetches a snapshot of the last committed set kept in the
       ``pclk`` domain, and no port is ready before the first commit.
     - bench ``core_reset`` (edits without a commit before the reset)
     - ``core_reset`` passes
   * - S6
     - An abort near a frame boundary could leave one port in the old frame
       and another in the new, which hangs or joins two frames.
     - serious
     - No port pops a ``sof`` word until all four have one at their FIFO
       heads, and an early ``sof`` is kept for the next frame.
     - benches ``markers`` and ``resets`` (errors and resets in the last
       and first lines of a frame)
     - ``markers`` and ``resets`` pass


Changes after the review
------------------------

Six changes to the architecture were made while the design was built. They have not yet been
given a review of their own, so the table above does not cover them.

* Block prediction was added to the coding (vectors 3 to 10, chosen from the group two back, with
  a one-bit flag in substream 0), with the ``BLOCK_PRED`` register. It costs about 12,000 cells in
  the partition.
* The rate buffer reserves one slot per mux word in stream order and takes each word into its slot
  when it completes. This replaces the substream mirror and the two-clock order FIFO, whose
  entries would have lived as long as the words they name.
* Inside a group the coding pipeline starts each pixel's prediction two cycles after the previous
  one, not three, which leaves three cycles after the third pixel for the sizes, the decision and
  the next QP, and updates the history before the next group searches it.
* The partition has 22 ``clk_core`` scan chains and one ``tx_clk`` chain, not eight and one, because
  its first syntheses hold about 13,900 flops and a chain may hold 700. The top's scan ports grow
  from 48 to 104 bits.
* The coding pipeline, the stream path and the parameter copy were rebuilt for area without
  changing their output (RTL of 4954df6, 73,038 cells against 106,392). Wide enabled registers now
  sit behind clock gates, 144 in the partition against 45 before, so both clock trees have many
  more gated branches.
* (Superseded by the redesign reviewed below.) Each PHY output multiplexer took its select through an AND gate and a NAND gate of its own, with
  an enable that is low in test mode, in place of a single inverter. Rising and falling pins then
  leave within 6.1 ps of each other at SS (29.9 ps before), and in test mode the data pins stay on
  the rising-edge flops, so they no longer move at the falling edge of ``tx_clk`` while the chains
  shift. One select driver beside the pins feeds all 38 gates, and the PHY pins carry no port
  buffers (RTL of 507ed89).

Review of the output stage
--------------------------

The output stage was redesigned after the multiplexer stage missed the PHY
window at both levels (r6, t7d): each pin now comes from an SLVT flop at the
pin, and the forwarded clock from an inverter and a delay cell on the flops'
leaf. The revised plan was given with the requirements to one reviewer who had
no part in it. The findings and what followed are below. A row is covered only
once its run passes, and the partition run r8 is the first with the new stage.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - O1
     - From the stage table, the earliest falling pin and the latest
       forwarded clock leave 0.0 ps of hold at the partition's 22 ps at SS,
       and the band buffers use 2.7 of the top's 3 ps.
     - serious
     - The table now gives the port buffer for rising and falling pins
       apart (the timer's figure is 1.3 ps), and the chain is set again from
       the routed partition. The top's routes to the block pins are equal.
     - per-port table and sign-off ``slack`` on the routed partition and top
     - planned
   * - O2
     - The tree builder sees only the flops, so the chain may stay on the
       root net (-24.9 ps at SS) or the flops may be split over two leaves
       and lose the credit.
     - serious
     - After the tree, a leaf buffer of the stage's own, fed where the
       builder's leaf of most flops is fed, takes all 18 flops and the
       chain.
     - the CTS stage's log and the routed window check
     - planned
   * - O3
     - The estimate lumps the wires, and routing adds delay on the chain's
       six nets but only two on the data side, against hold.
     - serious
     - The window was timed again on the placed partition after the tree
       (r8), which set the chain (INVx2 and HB3xp67), and timed again
       routed (r9: the edge 2.9 ps early at SS); from r10 the chain's
       inverter is INVx1.
     - r8 placement and routed reports
     - planned
   * - O4
     - Each flop output also drives the next scan input, and the flop that
       leaves the group drives a long wire, so the 18 pins see unequal
       loads.
     - serious
     - Each pin flop passes the chain on through a small tap buffer of its
       own, so every flop output sees its port buffer and one tap.
     - the place stage's output-stage check
     - planned
   * - O5
     - The plan's budget table kept 20 ps at the partition pins while the
       stage section gave 22 ps, and at 20 ps the hold misses by 2.0 ps.
     - serious
     - The split is the project's own (the specification's window is at
       the block pins): 22 ps at the partition and 3 ps for the top, in
       the budget table, the constraints and the sign-off configuration.
       Since r10 the split is 23 and 2 ps: flat on t9 the top took 0.6 ps
       of setup and 2.0 ps of hold of the window against the partition
       alone.
     - sign-off ``sdc`` and ``slack`` at both levels
     - planned
   * - O6
     - The requirement that the transmit flops sit at the pins within the
       350 ps insertion has no estimate for the whole ``tx_clk`` tree.
     - minor
     - Delay before the pin flops' leaf is common to data and clock, so the
       tree may balance that leaf freely; the flat clock-tree check
       measures insertion and skew (193.8 ps and 30.0 ps on r6).
     - ``check-clock-tree``
     - planned
   * - O7
     - If ``tx_clk`` stops high, the first edge after a restart is falling,
       and the PHY samples the old word again; ``phy_ctrl`` is unknown until
       the first rising edge after power-up.
     - minor
     - The interface now says that ``tx_clk`` should run during the
       transmit reset and stop low.
     - the four-state simulation, which runs ``tx_clk`` in reset
     - planned
   * - O8
     - The budget table still said flops RVT, and the frozen-outline list
       did not name the stage's RTL change.
     - minor
     - Both updated.
     - none needed
     - done

Review of the band stage
------------------------

The stage in the top's band (the specification, *Output stage and forwarded
clock*) was given with the requirements to one reviewer who had no part in
it, before any of it was built. The findings are below, with what the stage
built through the top's tree stage (b2, b3), routed and run through the top's sign-off in b4 and
c1, and its bench show so far. A row is covered only once its run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - B1
     - The partition's PHY multicycle rests on the bench's assertion at the
       block pins. Behind the band's flops a late change at a partition pin
       is retimed to the next edge, so the assertion no longer sees it, and
       the check with one partition pin delayed by 1 ps would pass.
     - serious
     - The pin checks are bound to every partition instance's ``phy_data``,
       ``phy_ctrl`` and ``fwd_clk`` pins as well as kept at the block pins.
       The sign-off bench may not reach inside the design, so the bound
       checks run beside it (``make check-window``). ``phy_ctrl[0]``, which
       moves in every run, is delayed by 1 ps once at a partition pin and
       once at a band flop.
     - ``make check-window``: the design passes 12 of 12 runs, each delayed
       case fails 12 of 12
     - covered
   * - B2
     - The band's flops had no stated reset, so under ``rst_tx<p>_n`` the PHY
       sees one more word, and the interface's cycle counts are off by one.
     - minor
     - The flops stay without reset, as the partition's pin flops are, and
       are idle from the third rising edge of a reset (the partition's pins
       from the second), before the synchronizer releases after the fourth.
       The specification says so and counts one cycle more.
     - bench ``resets``, which pulses each ``rst_tx<p>_n`` alone at its
       minimum length inside a chunk pair, and the four-state simulation
     - covered: ``resets`` passes (11 lone resets, block pins idle from the
       third edge); ``check-reset-x`` on b4, 42 of 42 outputs known
   * - B3
     - With a port's pins spread under the partition the leaf net would be
       about 140 um long, some 33 ps of wire against about 11 ps of margin.
     - minor
     - A port's 21 pins span 20.9 um at about 1.06 um pitch, so the leaf
       spans about 21 um, as inside the partition. The flow checks the
       stage's span after placement.
     - the top's floorplan check (``band_leaf``: each port's 18 flops on
       one leaf net of at most 25 um), and the window on the routed top
     - covered at the tree stage: on c1 every port's flops share one leaf
       net of 20.0 to 20.1 um (a flop moved 60 um fails the item at
       67.4 um); the routed window is c1's sign-off ``slack``
   * - B4
     - Scan wiring loads one flop more than the others (the last drives the
       chain's output far away), and a hold buffer on a window net costs
       more than the window's margin.
     - minor
     - Each flop passes the chain on through a tap buffer of its own. The
       stage's cells and nets are fixed and kept from repair, and hold
       repair on the paths from the partition works at the flops' data
       inputs only.
     - the stage checks on b2's tree stage (every flop output drives its
       port buffer and one tap), the routed window
     - covered: on b4 sign-off's slack and the per-port table pass, +0.9 /
       +5.9 ps at SS
   * - B5
     - The top's exception listing names 72 paths through the partition's
       output arc, which no longer reach the pins. A multicycle written from
       ``tx_clk<p>`` alone would also catch the paths from the partition's
       pins into the band and fail them by about 150 ps.
     - minor
     - The multicycle stays written to the PHY ports only, and the listing
       is made again on the built top, where 72 paths must start at the
       band's flops.
     - ``check-exceptions`` and the listing on the built top
     - covered: on b4 ``check-exceptions`` passes at SS and FF in both
       modes, and sign-off's timing of the 72 PHY data and control pins
       (setup and hold at SS) starts every path at a band flop, 18 a port
   * - B6
     - The leaf's target (about 160 ps) did not match the middle of the
       partition's insertion (170.5 ps), and the hold left on the paths
       from the partition's pins was overstated.
     - remark
     - The specification now gives the range (146 to 195 ps at SS) and aims
       low for hold. On b2 the leaf lies at 148.8 ps nominal at SS, the
       spread over every ``tx_clk`` sink is 54.1 ps, and the paths from the
       partition keep +54.6 / +42.6 ps of hold at SS / FF.
     - b2 tree stage, then flat ``check-clock-tree`` and sign-off hold
     - covered: on b4 flat ``tx_clk`` spread 53.6 ps at SS, the partition's
       pins into the band +46.8 ps of hold at SS flat, sign-off hold passes
   * - B7
     - With HB2xp67 the forwarded clock's edge sits about 4 ps early in b1,
       and routing took 1.9 ps of setup from the partition's stage.
     - remark
     - The chain was set again on b2's tree stage: INVx2 and HB3xp67, built
       in b3 with +3.2 / +5.0 ps at SS and +7.7 / +11.2 ps at FF. It is checked again
       routed, with at least 2 ps a side at SS and FF.
     - per-port table and sign-off ``slack`` at the top
     - open, kept for release 1.1: rel2 (as c1 and d1) passes with +1.5 ps
       of setup at SS, under the 2 ps asked (+5.6 ps of hold; +6.1 / +11.7 ps
       at FF). Derived from rel2's routed top, flat at SS, the forwarded edge
       must move about 2 ps later (total window slack 7.3 to 8.1 ps a port).
       In a flat session trial with the generated clocks traced again after
       each swap, INVx1 as each band's chain inverter gives at least +3.4 /
       +2.9 ps at SS and +7.3 / +10.0 ps at FF, a BUFx2 forwarded-clock port
       buffer overshoots (+7.1 / +0.3 ps at SS) and a BUFx3 moves it 0.2 ps.
       c2's session trial had read only 0.4 ps for INVx1. Not applied: the
       release run had started on 65018fd, and the swap needs its own routed
       run and sign-off (*Release notes*, Release 1.1). h1, the mended RTL,
       keeps the same stage and passes with +1.8 ps of setup at SS (port 0)
       and +5.6 ps of hold (+6.4 / +11.7 ps at FF)
   * - B8
     - The scan tables, the shift simulation and the CI chain check treat
       chain ``23p+22`` as the partition's alone, while it grows to 472
       flops (within 700).
     - remark
     - The scan table lists the four extended chains with their lengths
       (443 flops on b2), and the shift checks run through the band.
     - ``check-scan-flush``
     - covered: on b4 104 of 104 top chains shift clean, the four extended
       ones 443 flops

Review of ECO 1
---------------

The error mask and error summary of release 1.2 (*Ports and registers*,
Registers) were read by one reviewer who had only the specification and the
change, the RTL and bench patches in eco/, and who looked for faults at
resets, in scan and in the same-cycle cases. The reviewer found no
functional fault in the RTL change. Rows E1 to E15 give the findings. The
checks are bench runs of the patched copy that ``eco/apply.sh`` makes, where
all twelve runs pass and ``workload`` measures 510 Mpx/s. A mutant here is a
fault put by hand into a scratch copy of the patched ``apb_regs.sv``, with all
twelve runs made for each; all 60 were killed, and the same copy without a
mutant passed every run. The sign-off draw of the changed top's mutants has
not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Finding
     - Severity
     - Action
     - Check
     - Status
   * - E1
     - The summary and the mask were checked on bits 16 and 18 only, so a
       summary over the wrong range, a missing AND term or two crossed mask
       bits among bits 0 to 17 passed the bench.
     - serious
     - The shared error reader follows every ERROR read with a STATUS read
       and checks bit 3 against ERROR and the bench's copy of ERROR_MASK.
       Before flags are cleared it masks them all, then unmasks and clears
       them one at a time from the lowest. Flags now set under a mask of
       none, of the flag alone or of every other bit (markers, slice over
       budget, FIFO overflow on all four ports at once, each reset alone in
       a frame).
     - runs smoke, stall, core_reset, markers, resets. Mutants: summary
       without bit k for every k from 0 to 18, mask bits crossed (12
       pairs), flag bits crossed (5 pairs), mask ignored for one bit (7),
       summary over 17:0 and over 18:16, 45 in all, every one killed.
     - covered
   * - E2
     - No read of STATUS fell in the cycle in which a flag sets, so a
       summary formed from the flags' next state passed.
     - minor
     - Two core-reset runs put a STATUS read where the ERROR read was, at
       lead 0 (bit 3 must be 0, then ERROR and STATUS show the flag) and at
       lead 1 (bit 3 must be 1).
     - run core_reset. Mutants: summary one cycle early (killed only by
       the lead-0 STATUS run), one cycle late (killed).
     - covered
   * - E3
     - The two same-cycle write runs relied on the latency found in the
       read runs before them, and the mask-write run could not tell the
       same cycle from any other order.
     - remark
     - The lead-1 ERROR read is repeated after the write runs, so the flag
       is seen to set in the same cycle before and after them. For the mask
       write nothing more can be seen at the pins, because mask and flag
       are separate flops. The run checks its outcome (flag set, summary
       follows the new mask).
     - run core_reset. Mutants: clear wins over set (killed by the write
       run on ERROR), core-reset flag one cycle late (killed by both lead-1
       ERROR reads, before and after the writes).
     - covered
   * - E4
     - No write to 0x010 was made while STATUS[0] is 1, so a decode that
       refuses it during a send passed.
     - minor
     - Smoke writes ERROR_MASK during the send of the commit at the
       rc_model_size bound, checks that pslverr is 0 and STATUS[0] still 1
       after it, and reads the value back.
     - run smoke. Mutants: pslverr for 0x010 while busy, mask write
       dropped while busy (both killed).
     - covered
   * - E5
     - Aliases of 0x010 at 0x110, 0x410, 0x810 and 0xC10 were not tested.
     - minor
     - Smoke writes 0x410, 0x810 and 0xC10 (each reads 0), writes and
       restores INITIAL_XMIT_DELAY at 0x110, and checks that ERROR_MASK
       and 0x110 keep their values.
     - run smoke. Mutants: mask written on paddr[7:2] alone, mask read at
       0x410, 0x810 and 0xC10, mask write also writing 0x110 (all killed).
     - covered
   * - E6
     - Mask bits 8 and 15 were never 1 before an rst_apb_n.
     - minor
     - The mask is 0x7FFFF before rst_apb_n in a frame and reads 0 after
       it.
     - run resets. Mutants: mask bit 0, 8 or 15 kept through rst_apb_n
       (all killed).
     - covered
   * - E7
     - "As it stands at the end of its setup phase" could be read as
       including a change at the edge that ends the setup phase.
     - minor
     - Specification: a read returns the value held during its setup
       phase, so a change at the edge that ends it is not seen. Same
       wording in Registers, in the STATUS[3] timing and in the table of
       requests that meet. A read in the flag's own cycle sees the flag in
       neither ERROR nor STATUS.
     - run core_reset, lead-0 ERROR and STATUS reads.
     - covered
   * - E8
     - The refused-commit example held only while no send is in progress.
     - remark
     - Specification and bench comment say "while no send is in progress",
       and the specification adds that during a send the check waits and
       the flag sets later.
     - run smoke (refused commits with no send).
     - covered
   * - E9
     - A write that meets rst_apb_n is carried out after the reset, and
       neither the specification nor the bench said so.
     - remark
     - Specification: pready stays 0 for one cycle after the domain leaves
       reset, an access on the bus is decided then and completes in the
       next cycle, and a write is carried out after the reset even if it
       had taken effect before it. New row in the table of requests that
       meet. The bench makes two APB resets, one meeting a mask write whose
       setup phase falls inside the reset and one meeting a mask write in
       its access phase, and reads the written value back.
     - run resets. Mutants: mask write not repeated after the reset,
       read not repeated after the reset (both killed).
     - covered
   * - E10
     - The read across rst_apb_n in a frame expected 0 only, so a read that
       returns 0 after the reset passed.
     - remark
     - That read is an ID read again. STATUS and ERROR_MASK are read in
       the accesses after it.
     - run resets. Mutant: read not repeated after the reset (killed).
     - covered
   * - E11
     - The STATUS[1] check just after rst_apb_n rested on timing that the
       specification does not give.
     - remark
     - The STATUS read after rst_apb_n in a frame checks bits 3, 2 and 0
       only. The full STATUS check after the two resets in transmission
       comes two accesses after the last one, more than the three-cycle lag
       that the specification gives after STATUS[1] ends at an APB reset.
     - run resets. Mutant: STATUS[2] kept through rst_apb_n (killed by the
       read of bits 3, 2 and 0).
     - covered
   * - E12
     - Two writes in the mask test ignored pslverr.
     - remark
     - Both now fail on pslverr.
     - run smoke.
     - covered
   * - E13
     - Scan shift is safe for the new flops and summary. The reset terms may
       become untestable faults if the top holds the reset in test mode.
     - remark
     - None in the bench.
     - none
     - not applicable: this is a fault-coverage question of the ECO
       netlist, which belongs with E14.
   * - E14
     - The ECO sign-off must cover the longer pclk scan chain, shift hold
       of the new scan links at FF, the extra loads on the APB inputs,
       reset and read path, the reset-X check of the 19 flops, equivalence
       of the netlist with the patched RTL, and the bench on the netlist.
     - minor
     - None here.
     - none yet
     - open: these are checks of the netlist ECO and its sign-off
       configuration, which come after the RTL and test patches.
   * - E15
     - apb_reset_in_transmission mostly tests behaviour from before the
       change, and apb_prdata and apb_pslverr can keep their value for up
       to one pclk cycle after an asynchronous rst_apb_n.
     - remark
     - The run stays in, now with two resets that each meet a mask write.
       The output behaviour in reset is not changed by this ECO.
     - run resets
     - open: the one-cycle output gap needs the top read or the ports
       table corrected, outside this change.

Faults found at the pins after release 1.1
------------------------------------------

Release 1.1 with the ECO 1 patch was simulated at the block's pins against the
specification, and six faults were found, three of them hangs. Rows F1 to F6
give them, F7 and F8 were found while they were mended. Each test below runs
in one of the bench's twelve runs and was seen to fail on the RTL before its
mend.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Finding
     - Severity
     - Action
     - Check
     - Status
   * - F1
     - A set with a large ``initial_offset`` (8 bpp case, ``release_threshold``
       6000, ``initial_offset`` 4800) passed the commit check and deadlocked
       in line 0, since the buffer-fullness term went negative and paid for
       a release threshold that the rate buffer cannot hold.
     - serious
     - The term is floored at zero in ``apb_regs`` and in the model
       (*Coding algorithm*, Commit check).
     - ``smoke`` (the set, and one step either side of (A) and (B)); the
       model's ``sizing``
     - covered
   * - F2
     - A first frame word with ``sof`` and no ``sol`` was never popped, so
       it started every later frame, which aborted again.
     - serious
     - A word that fails the marker check in a frame is popped and dropped,
       except a ``sof`` word out of place.
     - ``markers``
     - covered
   * - F3
     - A transmit reset that met the frame start left its port out of the
       frame, because ``cs_sof_go`` was decided on a ready flag three
       registers old; no line was released again.
     - serious
     - The link reports a start that reaches a stream path held in reset,
       and the frame is aborted with ``ERROR[12+p]``. Starts wait seven
       cycles after an abort.
     - ``resets`` (the reset swept across the start, on the late port too)
     - covered
   * - F4
     - ``ERROR[12+p]`` of a transmit reset in a frame was lost when
       ``rst_core_n`` followed within the crossing's latency.
     - serious
     - The error collection and its crossing reset with ``rst_apb_n``
       alone, and transmit and pixel resets are judged by the frame state of
       the cycle in which their pins fell.
     - ``resets`` (``rst_core_n`` 1 to 36 ns after ``rst_tx0_n``, and after
       ``rst_pix_n``)
     - covered
   * - F5
     - A slice stream whose last mux word started inside the budget and
       ended past it was cut by the transmitter without ``ERROR[8+p]``.
     - serious
     - ``pe_ssm`` flags a requested word or PAD whose end lies past the
       budget.
     - ``markers`` (white 48 x 1 slices at ``bpp16`` 100)
     - covered
   * - F6
     - An abort also dropped the released, unsent lines of the error-free
       frame before it.
     - serious
     - An abort resets the coding side at once; the transmitter sends the
       lines of the frames finished before it and skips the aborted frame,
       and only then are the stream crossings flushed.
     - ``markers`` (abort behind a frame's tail, with ``tx_clk`` stopped in
       the tail and with a transmit reset in it)
     - covered
   * - F7
     - An input FIFO overflow was lost when a pixel or core reset followed
       within the crossing's latency, since the overflow toggle reset with
       the FIFO.
     - serious
     - The toggle crossing resets with the error collection.
     - ``resets`` (``rst_core_n`` 0 to 8 ns after the loss, ``rst_pix_n``
       1 ns after)
     - covered
   * - F8
     - After ``rst_pix_n`` a port whose FIFO head held a ``sof`` word waits
       in its start state. If the source then carries on with its frame
       instead of starting a new one, the port keeps the first such word
       until every port has a ``sof`` word, and flags a marker error instead
       of discarding it quietly.
     - minor
     - None in the RTL. The specification requires a new frame on every
       port after a pixel or core reset (*Resets*), and with that the port
       sees a ``sof`` word again.
     - none: seen once in a scratch copy of the bench, not a committed test
     - open

Surviving mutants
-----------------

The sign-off draws leave the survivors below (top draw on t7d, rerun by CI on c478800 with 27
of 30 and 20 of 20 caught, partition draw rerun on the testbench of 414745c and on the pin-flop
output stage, see the end of this section). A survivor that changes what the ports do gets
a better test, and each such test was first seen to fail on the mutant built by hand
(``tests/mutants/bench.sh`` with the patch under ``tests/mutants``). For the others the table gives
the reason it cannot change port behaviour that the specification defines. Two of these reasons
are proved by ``make proofs``: a miter of the module and its mutant, driven by free inputs from a
start of zeros, is proved never to differ at any output by abc ``pdr``, and a nearby mutant that
does change the outputs must be refuted by the same miter. The rest are arguments from the RTL and
are not proved.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Outcome
   * - pe_ingress.sv:108, ``groups_in_flight`` held at 0 (partition)
     - caught since 1381345 by the ``stall`` run: after the 10 us stop, ``tx_clk2`` runs in short
       bursts, and the room check that ignores groups in flight overflows
   * - pe_ingress.sv:107, ``groups_in_flight`` counting every cycle (partition)
     - caught since 414745c by the ``stall`` run: ``tx_clk2`` stays stopped 2 us after every
       pixel port is held back, and a free-running count lets a group in whenever it wraps, so
       port 2's rate buffer overflows and the frame never completes (hand-built mutant). The
       draw of the r6 sign-off caught it in the ``stall`` run as it was then, and the draws on
       the benches of a2c93ab and db3ec7b, with the bursts, let it survive
   * - pe_stream_link.sv:55, the flush state left at once (partition)
     - caught since db3ec7b by the ``markers`` run: the stray-word abort with the next frame
       queued is repeated with ``tx_clk2`` stopped across it. The mutant's ``link_up`` reads 1 for
       one cycle three cycles after the abort, the scheduler starts the queued frame, and port 2,
       whose stream is still in reset, loses it and hangs the run
   * - pe_ingress.sv:136, ``sof_go`` held at 1 (top)
     - equivalent: the stray flag is read only in the discard state, which every path into it
       clears first in both versions (proved by ``make proofs`` for any input sequence; an abort
       that keeps the flag is refuted)
   * - pe_ingress.sv:206, ``pop_pixel`` inverted (partition)
     - equivalent while the FIFO keeps an untaken head unchanged, which ``pix_fifo`` does and
       ``head_ok`` already relies on (proved by ``make proofs`` under that rule; without the rule,
       and for slice B held one cycle late, the miter finds a counterexample)
   * - pe_stream_ptr_sync.sv:47, reset value bit 1 (top)
     - equivalent by argument: the descriptor pointer can only read valid too early, and the line
       release that the transmitter also waits for always follows its own descriptor
   * - cfg_bcast.sv:47, ``snapshot_index[4]`` inverted (top)
     - equivalent by argument: the words go out in another order that still ends at word 63, each
       with its own address, and the copy is taken only at a frame start
   * - pe_quant.sv:382 (two mutants, partition)
     - equivalent by argument: the values written at a line's end are overwritten by the next
       line's first group before they are read
   * - pe_code.sv:324 (partition)
     - equivalent by argument: a supergroup's flatness never completes before the previous
       supergroup's last group starts
   * - pe_ratebuf.sv:181 and :189 (partition)
     - only idle words move (a line mark one cycle late, one read in flight instead of two),
       which the interface allows anywhere between words
   * - pe_tx_outmux.sv:19 and :25 (both draws)
     - not visible without delays: the output stage's values match in every time step; only
       timing analysis or a gate-level scan-shift simulation could show them. The module left
       the design with the pin-flop output stage, and neither draw on that stage has a survivor
       in its place

The partition's draw (``signoff run signoff/port_engine.toml --only mutants``) was rerun as the
tests above were added. It held the same 50 mutants up to 414745c; with the new output stage and
rate-control select (f4b41a4) three of them were drawn afresh.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Testbench
     - All (bar 85%)
     - Control (bar 70%)
     - Survivors
   * - r6 sign-off
     - 26 of 30
     - 15 of 20
     - pe_stream_link.sv:55, pe_ratebuf.sv:189, pe_tx_outmux.sv:19, pe_quant.sv:382; control:
       pe_code.sv:324, pe_ingress.sv:206, pe_ratebuf.sv:181, pe_ingress.sv:108, pe_quant.sv:382
   * - a2c93ab
     - 26 of 30
     - 15 of 20
     - as r6, with pe_ingress.sv:107 in place of :108
   * - db3ec7b
     - 27 of 30
     - 15 of 20
     - as a2c93ab without pe_stream_link.sv:55
   * - 414745c
     - 27 of 30
     - 16 of 20
     - pe_ratebuf.sv:189, pe_tx_outmux.sv:19, pe_quant.sv:382; control: pe_code.sv:324,
       pe_ingress.sv:206, pe_ratebuf.sv:181, pe_quant.sv:382
   * - f4b41a4, the pin-flop output stage
     - 28 of 30
     - 16 of 20
     - pe_ratebuf.sv:189, pe_quant.sv:382; control: pe_code.sv:324, pe_ingress.sv:206,
       pe_ratebuf.sv:181, pe_quant.sv:382

The mends of F1 to F8 added and changed expressions, so both draws were drawn again on the
mended RTL (the RTL and bench of 6ac2795, unchanged since). The top's draw, by CI on 6ac2795,
133a8cf and 1c32364 and in the top's sign-offs of runs g1 and h1, caught 27 of 30 and 19 of 20 each time. The partition's draw, in the
sign-offs of runs g1 and h1, caught 27 of 30 and 16 of 20. Their survivors are below. None of them has a new test yet.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Mutant
     - Outcome
   * - pe_stream_ptr_sync.sv:25, ``src_count[2]`` stuck at 0 in the Gray code of rate buffer
       B's read pointer (top)
     - not caught, no test yet. The writer decodes a read pointer that is up to three slots
       off, so a port stops for a full rate buffer a few slots early or late. No run fills a
       rate buffer to within three slots of full, and the bench does not time ``pix<p>_ready``
       to the cycle
   * - reset_sync.sv:22, ``rst_n`` inverted on the ``test_mode`` path of the link's synchronizer
       of the transmit reset pin (top)
     - equivalent by argument in functional mode, where ``test_mode`` is 0 and that path is never
       selected. Only a scan-mode run could show it, and the bench has none
   * - cfg_bcast.sv:47, ``snapshot_index[4]`` inverted (top)
     - equivalent by argument, as above
   * - pe_tx.sv:123, the drain's frame count loaded in every cycle of the drain instead of its
       first (top, control)
     - equivalent by argument: no descriptor is written once the abort has come, so
       ``frames_written`` and the count loaded from it do not change during the drain
   * - reset_sync.sv:22, ``test_mode`` stuck at 0 as the select of the link's synchronizer of the
       transmit reset pin (partition)
     - equivalent by argument in functional mode, as the top's mutant of the same line
   * - pe_ratebuf.sv:190 and :182, one read in flight instead of two, and bit 7 of the line-mark
       count inverted on its next value (partition, the second control)
     - only idle words move, as the earlier draws' pe_ratebuf.sv:189 and :181, whose lines moved
       by one with the abort drain. The inverted bit makes the count alternate between its value
       and that value plus or minus 128 from cycle to cycle. A mark needs the count equal to the
       released line, and the true count is never more than one line from it (a line is
       released only once it is marked), so a mark comes at most one cycle late and never twice
   * - pe_ingress.sv:210, ``pop_pixel`` inverted for ``held_b`` (partition, control)
     - equivalent under the FIFO rule above: this is the earlier pe_ingress.sv:206, four lines
       further down since the marker-error mend, and ``make proofs`` applies its patch to the
       mended file and proves it
   * - pe_quant.sv:382 (two mutants) and pe_code.sv:324 (control), all partition
     - equivalent by argument, as above
