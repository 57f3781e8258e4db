f1: the mended RTL through both levels
======================================

f1 takes the RTL with the mends of design review rows F1 to F7 (*Faults found at the pins after
release 1.1*) through the whole flow and sign-off: ``make -j2 signoff RUN=f1 THREADS=8
SIGNOFF_JOBS=6 CHECK_THREADS=4`` from a clean clone of 6ac2795 with an empty build folder. The
flow scripts, constraints and sign-off configurations are release 1.1's; only the RTL, the bench
and the documents differ from rel2's commit. With the thread count pinned as in rel2, the
partition of the unchanged RTL repeated rel2's 6_final.odb (0c191742) on this machine before the
mends were merged, in 47 minutes from synthesis to views.

Bench runs of the mends
-----------------------

Each test was first run on the RTL before its mend (a Verilator build of the bench with the sign-off
command's flags), where it failed, and then passes in all twelve runs of both sign-off
configurations on the merged RTL.

====  ==========  ===========================================================================
Row   Run         Before the mend
====  ==========  ===========================================================================
F1    smoke       ``STATUS 0x00000007 after the commit of a set with release_threshold 6000 and
                  initial_offset 4800, expected it refused``
F2    markers     ``hang, frames since recovery 1 1 1 1, pixel words left 1 319 1 1``
F3    resets      ``rst_tx2_n 8 ns after the last sof word: hang, frames since recovery 0 0 0 0``
                  (STATUS 0x000000b6)
F4    resets      ``rst_core_n 26 ns after rst_tx0_n in a frame: ERROR 0x00000000, expected
                  0x00001000``
F5    markers     ``ERROR is 0x00000000, expected 0x00000f00``, and each port sent its whole
                  38-word chunk pair
F6    markers     ``MISMATCH port 3 frame 27 word 103``, 391 of the 576 PHY words of two clean
                  frames; with ``tx_clk`` stopped in the tail 183 and 285 of 288; with the transmit
                  reset in the tail ``ERROR is 0x00000001, expected 0x00004001``
F7    resets      ``rst_core_n 0 ns after a word withdrawn from the full FIFO of port 0: ERROR
                  0x00000000, expected 0x00000010``
====  ==========  ===========================================================================

The twelve runs take 20 to 22 s of simulation in the sign-off command (``rtl_simulation_s``),
against 17.9 s for release 1.1's bench on the same machine; the machine was loaded in both.

Partition
---------

Times (UTC): the clone was made and the run started at 20:15. Partition synthesis ended at 20:18,
placement 20:33, tree stage 20:45, global route 20:56, detailed route 21:21, final stage and GDS
21:23, views 21:30. The CI run of 6ac2795 shared the machine from 20:16 to 20:48.

=====================  ===================  ===================
Partition              rel2 (release 1.1)   f1
=====================  ===================  ===================
cells, synthesis       73,276               73,585
cells, routed          74,929               75,190
SLVT share             17.5%                18.4%
global route, SS       -1.5 ps (r10)        -5.8 ps, TNS -44.5
routed, ``clk_core``   met                  +0.24 ps (ingress)
own PHY window, SS     +0.9 / +1.0 ps       -0.47 / +0.06 ps
router markers         0                    0
=====================  ===================  ===================

The flow's final report at SS::

    phy_data[15] (output)                 266.45  266.92   -0.47 (VIOLATED)
    phy_ctrl[1] (output)                  266.45  266.06    0.39 (MET)
    ...
    phy_data[8] (output)                  227.03  227.08    0.06 (MET)

Each pin's setup and hold add to 3.6 to 3.7 ps, but the worst setup and the worst hold fall on
different pins, so their sum over the port is -0.41 ps: a forwarded clock moved either way fails
one of them. In rel2 the same sum was +1.9 ps. The check is a leftover of release 1.0, when the
partition's pins were the block's PHY pins. Since release 1.1 the top's band samples them again on
its own ``tx_clk<p>`` leaf a cycle later and times the window against ``fwd_clk<p>`` on its own
cells (the specification, *The stage in the top's band*), so the partition's pins need only
ordinary ``tx_clk`` output budgets. The commit after this run (c8cae2a) constrains them so; the
change was run through placement with the CI settings, where early sign-off and the floorplan
check pass, and not through routing.

The flow's fast-corner report in functional mode shows -1.96 ps of hold at a scan input
(``u_code/g_buffer_slice[1].g_buffer_slot[5].g_buffer_pixel[0].pixel_q[7]``, SI). The flow's
sessions leave ``scan_en`` free; sign-off holds it at 0 in functional mode, and the shift mode's
own report has +0.88 ps there.

Hold after detailed routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route left every hold path at least +10.0 ps at FF (the flow's margin). The partition's
sign-off finds two misses at FF in both modes, on scan hops from ``u_code/u_predict/sad[0]`` into
pixel buffers behind a clock gate (-2.0 ps at
``u_code/g_buffer_slice[1].g_buffer_slot[5].g_buffer_pixel[0].pixel_q[7]``, -0.8 ps at
``g_buffer_slice[0].g_buffer_slot[1].g_buffer_pixel[2].pixel_q[6]``)::

    ^ clk_core_leaf_503/Y (BUFx12_ASAP7_75t_L)                                  0.1384
    v u_code/u_predict/sad[0][9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)                0.1873
    ^ u_code/g_buffer_slice[1].g_buffer_slot[5].g_buffer_pixel[0].u_pixel_gate/u_icg_copy699/GCLK (ICGx5_ASAP7_75t_R)  0.1904
                                                                     -0.0020   slack (VIOLATED)

The hop has no buffer, and the capture flop's clock comes 52 ps after the launch flop's through
the gate. The flow's final report in functional mode, which leaves ``scan_en`` free, shows the
same endpoint at -1.96 ps; its shift-mode sessions do not time flops behind a gate whose test
input is held at 1. The partition's flow repairs hold at the tree stage and at global route, not
after detailed routing, so the 12 ps lost on the routed clock and data wires stayed. In rel2 the
partition's worst hold at FF was +4.6 ps. A hold repair on the routed partition, as the top's ECO
rounds do, is the fix to make before the next run.

.. image:: f1_port_engine_route.png
   :width: 480
   :alt: f1's routed partition

Partition sign-off
~~~~~~~~~~~~~~~~~~

The partition's sign-off ran from 21:30 beside the top's build and had not ended when the record
was written (22:20). Three items had failed:

::

    FAIL  slack        36 of 39 items passed, 2270 s
            fail output_setup/func/SS: -0.00047 ns (at least 0), u_stream/u_tx/u_outstage/g_pin[15].u_flop/QN to phy_data[15]
            fail hold/func/FF: -0.001964 ns (at least 0), u_code/u_predict/sad[0][9]$_DFF_P_/QN to ...pixel_q[7]$_DFF_P_/SI; 2 of 26707 endpoints miss
            fail hold/shift/FF: -0.001964 ns (at least 0), the same two endpoints
    FAIL  clocks       14 of 16 items passed, 2633 s
            fail slew/func/TT: 63.624 ps (at most 60), u_stream/u_entropy/g_record[1].q[34]$_DFF_P_/CLK; 18 of 13007 pins over

lock, size, structure, placement, grid, crossings, design, equiv, lvs, macros, bench, routing,
coverage, electrical, parasitics, corners, power, exceptions, constrained, sdc, ir, drc, rtl and
gatesim passed. The mutants, antenna, levels, goals, faults, rebuilt and record items had not
ended. The clock-pin slew is a new miss against rel2's 56.6 ps: 18 leaf pins of the entropy
coder's record flops. It has not been diagnosed yet.

Top
~~~

The top was built on f1's partition views. Its tree stage gave +109.5 ps of setup and +8.6 ps of
hold at SS in the flow's report, global route +134.2 / +9.1 ps (rel2: +112.7 / +8.7 and +98.8 /
+9.8). Detailed routing ended at 22:08 with 0 markers, and the first ECO round was running when the record was
written. The top's sign-off and the project's checks did not run.

Not run on f1
~~~~~~~~~~~~~

The top's sign-off, ``make checks``, ``check-window``, ``check-cases`` and
``check-floorplan-top``. The run was left running at the record's commit and ends with the
session.
