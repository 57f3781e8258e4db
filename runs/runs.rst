Runs
====

Each run is one snapshot of committed RTL taken through the flow under ``build/flow/<run>``. Timing
is at the slow corner on placement-estimated wires with ideal clocks until a tree is built.
Hold, overflow and DRC columns stay empty until those stages run.

====  ===========  =======  ==============  ========  ========  ======  ========  =====  =============  ========================
Run   Level        RTL      Stage           WNS (ps)  TNS (ps)  Hold    Overflow  DRC    Area (um2)     Record
====  ===========  =======  ==============  ========  ========  ======  ========  =====  =============  ========================
r1    port_engine  8fb761a  synthesis       ..        ..        ..      ..        ..     12,533 cells   r1_port_engine_synthesis
r2    port_engine  91b75df  placement       -17.2     -559.2    ..      ..        ..     14,944 design  r2_port_engine_place
r2    hasel_dsc    91b75df  placement       -1,262.7  -9,912.2  ..      ..        ..     779.8 x 294.0  r2_hasel_dsc_place
r3    port_engine  b16f19a  placement       -22.7     -288.2    ..      ..        ..     107,360 cells  r3_port_engine_route
r3    port_engine  b16f19a  clock trees     -78.8     -4,097.2  +7.7    ..        ..     110,471 cells  r3_port_engine_route
r3    port_engine  b16f19a  global route    -83.9     -3,019.9  +10.0   0         ..     110,754 cells  r3_port_engine_route
r3    port_engine  b16f19a  routed          -71.7     -807.2    -55.6   0         0      15,314 design  r3_port_engine_route
r3    hasel_dsc    e013ab9  placement       +37.9     0.0       -78.7   ..        ..     786.1 x 295.1  r3_hasel_dsc_route
r3    hasel_dsc    e013ab9  clock trees     -72.9     -286.0    -141.0  ..        ..     786.1 x 295.1  r3_hasel_dsc_route
r3    hasel_dsc    e013ab9  global route    -133.2    -293.5    -129.8  0         ..     786.1 x 295.1  r3_hasel_dsc_route
r3    hasel_dsc    e013ab9  detailed route  ..        ..        ..      0         1,032  786.1 x 295.1  r3_hasel_dsc_route
r3    port_engine  b16f19a  sign-off        -373.7    ..        -90.7   ..        0      27,447 core    r3_port_engine_signoff
r4    port_engine  4954df6  placement       -2.5      -18.7     ..      ..        ..     74,833 cells   r4_port_engine_cts
r4    port_engine  4954df6  clock trees     +2.0      0.0       +6.3    ..        ..     81,556 cells   r4_port_engine_cts
r5    port_engine  507ed89  placement       -7.7      -331.0    ..      ..        ..     70,972 cells   r5_port_engine_route
r5    port_engine  507ed89  clock trees     +2.6      0.0       +7.0    ..        ..     75,687 cells   r5_port_engine_route
r5    port_engine  507ed89  global route    -3.1      -19.2     +9.7    0         ..     76,036 cells   r5_port_engine_route
r5    port_engine  507ed89  routed          +2.9      0.0       +0.5    0         0      76,036 cells   r5_port_engine_route
r5    port_engine  507ed89  sign-off        -48.1     -836.2    -41.0   ..        0      21,181 core    r5_port_engine_signoff
t5    hasel_dsc    598b688  placement       +123.8    0.0       -72.4   ..        ..     696.3 x 277.0  t5_hasel_dsc_route
t5    hasel_dsc    598b688  clock trees     +22.4     0.0       +5.8    ..        ..     696.3 x 277.0  t5_hasel_dsc_route
t5    hasel_dsc    598b688  global route    -0.4      -0.4      -31.8   0         ..     696.3 x 277.0  t5_hasel_dsc_route
t5b   hasel_dsc    598b688  clock trees     +22.4     0.0       +3.7    ..        ..     696.3 x 277.0  t5_hasel_dsc_route
t5b   hasel_dsc    598b688  global route    +14.3     0.0       +9.8    0         ..     696.3 x 277.0  t5_hasel_dsc_route
t5b   hasel_dsc    598b688  routed          +51.9     0.0       -10.6   0         0      696.3 x 277.0  t5_hasel_dsc_route
t6    hasel_dsc    14700a2  placement       +155.9    0.0       -39.1   ..        ..     19,979 cells   t6_hasel_dsc_route
t6    hasel_dsc    14700a2  clock trees     +68.6     0.0       +6.7    ..        ..     696.3 x 277.0  t6_hasel_dsc_route
t6    hasel_dsc    14700a2  global route    +7.0      0.0       +9.7    0         ..     24,412 cells   t6_hasel_dsc_route
t6    hasel_dsc    14700a2  routed          +23.9     0.0       -4.6    0         0      24,412 cells   t6_hasel_dsc_route
r6    port_engine  507ed89  placement       -2.2      -21.7     -9.8    ..        ..     71,004 cells   r6_port_engine_route
r6    port_engine  507ed89  clock trees     -0.0      -0.0      +7.2    ..        ..     76,274 cells   r6_port_engine_route
r6    port_engine  507ed89  global route    +1.1      0.0       +9.1    0         ..     76,611 cells   r6_port_engine_route
r6    port_engine  507ed89  routed          +12.6     0.0       +0.7    0         0      76,611 cells   r6_port_engine_route
r6    port_engine  507ed89  sign-off        -46.9     -801.4    -43.6   ..        1      21,181 core    r6_port_engine_route
t7    hasel_dsc    12c0179  placement       +180.1    0.0       -39.1   ..        ..     20,477 cells   t7_hasel_dsc_route
t7    hasel_dsc    12c0179  clock trees     +127.5    0.0       +7.9    ..        ..     24,980 cells   t7_hasel_dsc_route
t7    hasel_dsc    12c0179  global route    +108.9    0.0       +9.2    0         ..     25,349 cells   t7_hasel_dsc_route
t7b   hasel_dsc    54ab8d3  placement       +177.9    0.0       -39.0   ..        ..     20,484 cells   t7_hasel_dsc_route
t7b   hasel_dsc    54ab8d3  clock trees     +127.3    0.0       +7.1    ..        ..     24,948 cells   t7_hasel_dsc_route
t7b   hasel_dsc    54ab8d3  global route    +113.6    0.0       +9.7    0         ..     25,181 cells   t7_hasel_dsc_route
t7b   hasel_dsc    54ab8d3  routed          +127.3    0.0       -7.8    0         0      25,181 cells   t7_hasel_dsc_route
t7b   hasel_dsc    54ab8d3  sign-off        -12.9     -782.5    -14.0   ..        0      25,181 cells   t7b_hasel_dsc_signoff
t7c   hasel_dsc    54ab8d3  ECO round 1     +128.1    0.0       +1.6    0         0      25,532 cells   t7b_hasel_dsc_signoff
t7d   hasel_dsc    54ab8d3  ECO round 2     +128.1    0.0       +3.6    0         0      25,565 cells   t7b_hasel_dsc_signoff
t7d   hasel_dsc    54ab8d3  sign-off        -12.9     -782.5    -14.0   ..        0      25,565 cells   t7b_hasel_dsc_signoff
r8    port_engine  f0241dc  placement       +5.6      0.0       -9.8    ..        ..     72,045 cells   r8_port_engine_stage
r8c   port_engine  f0241dc  clock trees     +0.3      0.0       +10.0   ..        ..     74,588 cells   r8_port_engine_stage
r9    port_engine  637de8c  placement       +4.8      0.0       -9.8    ..        ..     72,036 cells   r9_port_engine_route
r9    port_engine  637de8c  clock trees     +0.1      0.0       +8.8    ..        ..     74,664 cells   r9_port_engine_route
r9    port_engine  637de8c  global route    +1.7      0.0       +10.0   0         ..     74,973 cells   r9_port_engine_route
r9    port_engine  637de8c  routed          -2.9      -18.9     +3.0    0         0      74,973 cells   r9_port_engine_route
t9    hasel_dsc    637de8c  placement       +175.9    0.0       -39.1   ..        ..     20,386 cells   t9_hasel_dsc_route
t9    hasel_dsc    637de8c  clock trees     +222.4    0.0       +3.2    ..        ..     24,048 cells   t9_hasel_dsc_route
t9    hasel_dsc    637de8c  global route    +206.6    0.0       +8.9    0         ..     24,415 cells   t9_hasel_dsc_route
t9    hasel_dsc    637de8c  routed, flat    -0.4      -1.5      +4.0    0         0      24,415 cells   t9_hasel_dsc_route
r10   port_engine  478a6a7  placement       -2.8      -17.6     -9.7    ..        ..     73,507 cells   r10_port_engine_route
r10   port_engine  478a6a7  clock trees     +0.9      0.0       +9.8    ..        ..     74,724 cells   r10_port_engine_route
r10   port_engine  478a6a7  global route    -1.5      -2.5      +10.0   0         ..     ..             r10_port_engine_route
r10   port_engine  478a6a7  routed          +0.9      0.0       +1.0    0         0      74,929 cells   r10_port_engine_route
t10a  hasel_dsc    217c9b9  placement       +180.7    0.0       -39.1   ..        ..     20,447 cells   t10_hasel_dsc_trees
t10a  hasel_dsc    217c9b9  clock trees     +204.0    0.0       +4.0    ..        ..     24,174 cells   t10_hasel_dsc_trees
t10e  hasel_dsc    d66df80  clock trees     +147.3    0.0       +8.9    ..        ..     23,611 cells   t10_hasel_dsc_trees
t10   hasel_dsc    6a25202  placement       +180.9    0.0       -39.1   ..        ..     20,447 cells   t10_hasel_dsc_route
t10   hasel_dsc    6a25202  clock trees     +154.0    0.0       +8.9    ..        ..     23,573 cells   t10_hasel_dsc_route
t10   hasel_dsc    6a25202  global route    +113.1    0.0       +6.9    0         ..     23,868 cells   t10_hasel_dsc_route
t10   hasel_dsc    6a25202  routed, flat    +2.1      0.0       +1.1    0         0      24,387 cells   t10_hasel_dsc_route
rel1  port_engine  fb54e33  routed          +0.9      0.0       +1.0    0         0      74,929 cells   rel1_port_engine_signoff
rel1  port_engine  fb54e33  sign-off        +0.9      0.0       +1.0    ..        0      21,181 core    rel1_port_engine_signoff
rel1  hasel_dsc    fb54e33  routed, flat    +2.1      0.0       +1.1    0         0      24,387 cells   rel1_hasel_dsc_signoff
rel1  hasel_dsc    fb54e33  sign-off        -9.8      ..        -11.1   ..        0      190,206 core   rel1_hasel_dsc_signoff
b1    hasel_dsc    fb54e33  band what-if    +1.5      ..        +9.8    ..        ..     ..             b1_hasel_dsc_band
b2    hasel_dsc    3165926  clock trees     -8.9      ..        +18.2   ..        ..     ..             b2_hasel_dsc_band
b3    hasel_dsc    644474a  clock trees     +3.2      ..        +5.0    ..        ..     ..             b2_hasel_dsc_band
b4    hasel_dsc    555b581  clock trees     +3.2      ..        +5.0    ..        ..     ..             b4_hasel_dsc_route
b4    hasel_dsc    555b581  global route    +99.1     0.0       +10.0   0         ..     24,979 cells   b4_hasel_dsc_route
b4    hasel_dsc    555b581  routed, flat    +0.9      0.0       +5.9    0         0      25,247 cells   b4_hasel_dsc_route
b4    hasel_dsc    555b581  sign-off        +0.9      ..        +5.9    ..        0      190,206 core   b4_hasel_dsc_route
b5    hasel_dsc    c1277db  global route    +99.1     0.0       +9.6    0         ..     24,887 cells   b4_hasel_dsc_route
b6    hasel_dsc    174d052  global route    +99.2     0.0       +9.6    0         ..     24,907 cells   b4_hasel_dsc_route
c1    port_engine  37bc900  sign-off        +0.9      0.0       +1.0    ..        0      21,181 core    c1_hasel_dsc_signoff
c1    hasel_dsc    37bc900  clock trees     +112.7    0.0       +8.7    ..        ..     24,567 cells   c1_hasel_dsc_signoff
c1    hasel_dsc    37bc900  global route    +98.8     0.0       +9.8    0         ..     24,905 cells   c1_hasel_dsc_signoff
c1    hasel_dsc    eeb8824  routed, flat    +1.5      0.0       +5.6    0         0      25,062 cells   c1_hasel_dsc_signoff
c1    hasel_dsc    eeb8824  sign-off        +1.5      ..        +5.6    ..        0      190,206 core   c1_hasel_dsc_signoff
c2    hasel_dsc    60e96c9  routed, flat    +1.5      0.0       +5.6    0         0      25,012 cells   c2_hasel_dsc_eco
d1    port_engine  60e96c9  sign-off        +0.9      0.0       +1.0    ..        0      21,181 core    d1_hasel_dsc_signoff
d1    hasel_dsc    60e96c9  clock trees     +112.7    0.0       +8.7    ..        ..     24,567 cells   d1_hasel_dsc_signoff
d1    hasel_dsc    60e96c9  global route    +98.8     0.0       +9.8    0         ..     24,905 cells   d1_hasel_dsc_signoff
d1    hasel_dsc    60e96c9  routed, flat    +1.5      0.0       +5.6    0         0      25,012 cells   d1_hasel_dsc_signoff
d1    hasel_dsc    60e96c9  sign-off        +1.5      ..        +5.6    ..        0      190,206 core   d1_hasel_dsc_signoff
rel2  port_engine  65018fd  routed          +0.9      0.0       +1.0    0         0      74,929 cells   rel2_hasel_dsc_signoff
rel2  port_engine  65018fd  sign-off        +0.9      0.0       +1.0    ..        0      21,181 core    rel2_hasel_dsc_signoff
rel2  hasel_dsc    65018fd  clock trees     +112.7    0.0       +8.7    ..        ..     24,567 cells   rel2_hasel_dsc_signoff
rel2  hasel_dsc    65018fd  global route    +98.8     0.0       +9.8    0         ..     24,905 cells   rel2_hasel_dsc_signoff
rel2  hasel_dsc    65018fd  routed, flat    +1.5      0.0       +5.6    0         0      25,012 cells   rel2_hasel_dsc_signoff
rel2  hasel_dsc    65018fd  sign-off        +1.5      ..        +5.6    ..        0      190,206 core   rel2_hasel_dsc_signoff
e1a   hasel_dsc    ae3e2a5  ECO 1, routed   +1.5      0.0       +5.6    ..        0      25,296 cells   e1_hasel_dsc_eco1
e1b   hasel_dsc    5a3fb66  ECO 1, routed   +1.5      0.0       +5.6    ..        0      25,296 cells   e1_hasel_dsc_eco1
f1    port_engine  6ac2795  placement       -1.7      -6.5      -9.8    ..        ..     72,336 cells   f1_hasel_dsc_signoff
f1    port_engine  6ac2795  clock trees     +1.1      0.0       +10.0   ..        ..     74,953 cells   f1_hasel_dsc_signoff
f1    port_engine  6ac2795  global route    -5.8      -44.5     +8.4    0         ..     75,190 cells   f1_hasel_dsc_signoff
f1    port_engine  6ac2795  routed          -0.5      -0.5      +0.1    0         0      75,190 cells   f1_hasel_dsc_signoff
f1    port_engine  6ac2795  sign-off        -0.5      ..        -2.0    ..        0      21,181 core    f1_hasel_dsc_signoff
f1    hasel_dsc    6ac2795  clock trees     +109.5    0.0       +8.6    ..        ..     ..             f1_hasel_dsc_signoff
f1    hasel_dsc    6ac2795  global route    +134.2    0.0       +9.1    ..        ..     ..             f1_hasel_dsc_signoff
g1    port_engine  133a8cf  placement       -1.7      -6.5      -9.8    ..        ..     72,336 cells   g1_hasel_dsc_signoff
g1    port_engine  133a8cf  clock trees     +0.0      0.0       +10.0   ..        ..     74,950 cells   g1_hasel_dsc_signoff
g1    port_engine  133a8cf  global route    -5.8      -44.5     +8.4    0         ..     75,184 cells   g1_hasel_dsc_signoff
g1    port_engine  133a8cf  routed, ECO     +21.9     0.0       +8.7    0         0      75,366 cells   g1_hasel_dsc_signoff
g1    port_engine  133a8cf  sign-off        +21.9     ..        +8.7    ..        0      21,181 core    g1_hasel_dsc_signoff
g1    hasel_dsc    133a8cf  clock trees     +112.3    0.0       +8.6    ..        ..     24,585 cells   g1_hasel_dsc_signoff
g1    hasel_dsc    133a8cf  global route    +133.3    0.0       +9.5    0         ..     24,729 cells   g1_hasel_dsc_signoff
g1    hasel_dsc    0974385  routed, flat    +1.8      0.0       +5.6    0         0      24,833 cells   g1_hasel_dsc_signoff
g1    hasel_dsc    0974385  sign-off        +1.8      ..        +5.6    ..        0      190,206 core   g1_hasel_dsc_signoff
h1    port_engine  1c32364  placement       -1.7      -6.5      -9.8    ..        ..     72,336 cells   h1_hasel_dsc_signoff
h1    port_engine  1c32364  clock trees     +0.0      0.0       +10.0   ..        ..     74,950 cells   h1_hasel_dsc_signoff
h1    port_engine  1c32364  global route    -5.8      -44.5     +8.4    0         ..     75,184 cells   h1_hasel_dsc_signoff
h1    port_engine  1c32364  routed, ECO     +21.9     0.0       +8.7    0         0      75,366 cells   h1_hasel_dsc_signoff
h1    port_engine  1c32364  sign-off        +21.9     ..        +8.7    ..        0      21,181 core    h1_hasel_dsc_signoff
h1    hasel_dsc    1c32364  clock trees     +112.3    0.0       +8.6    ..        ..     24,585 cells   h1_hasel_dsc_signoff
h1    hasel_dsc    1c32364  global route    +133.3    0.0       +9.5    0         ..     24,729 cells   h1_hasel_dsc_signoff
h1    hasel_dsc    1c32364  routed, flat    +1.8      0.0       +5.6    0         0      24,833 cells   h1_hasel_dsc_signoff
h1    hasel_dsc    1c32364  sign-off        +1.8      ..        +5.6    ..        0      190,206 core   h1_hasel_dsc_signoff
====  ===========  =======  ==============  ========  ========  ======  ========  =====  =============  ========================

In r2 the partition's WNS is that of clk_core, and its TNS includes one scan input of the transmit chain
(-491.6 ps) that only the flow's own sessions time. The top's WNS comes from scan inputs that cross
the die to the partitions, and its placement failed the supply check (see its record).

From r3 on, the tree, global-route and routed rows time propagated clocks, the first two in the
flow's own sessions on estimated parasitics and both corners, the routed row in sign-off's
setting on extracted parasitics, one corner a session. r3's routed partition meets on clk_core
(+17.5 ps); its WNS, TNS and hold are those of the PHY window, which no pin meets (see its
record). The top's r3 rows read the partition's early views; its detailed route was stopped at
1,032 markers, all at pins on the notch's edges, and a rerun (r3b) with those pins moved inside
the die did not finish in this session. The sign-off row gives the run's worst setup and hold over
both modes (the PHY pins in shift mode). r4 is the reduced RTL, not routed. t5 and t5b are the top on early
views of r4's partition with the top's own clk_core trunk; t5b's routed row times clk_core (the PHY
window misses by about 2.4 ns on those views, see its record).

r5 is the partition on the RTL of 507ed89 (the output stage with select gates), synthesized with
register arrays mapped word by word and built with the flow of e857030; its routed row gives
clk_core in the final reports (+2.9 ps setup at SS, +0.5 ps hold at FF), and its sign-off row the
PHY window, the only setup and hold miss in either mode.

t6 is the top built by make from committed files (flow of 14700a2, RTL unchanged since 598b688 at
the top) on the views of the routed r5 partition; its routed row times clk_core at SS for setup
and at FF for hold, where two scan inputs miss by 4.6 and 4.3 ps.

r6 is the partition's RTL of 507ed89 with a port buffer at each PHY pin and an enable driver for
the select gates, built by ``make`` from a clean clone (flow of 162c49b, views of cf15091); its
routed row gives clk_core in the final reports, and its sign-off row the PHY window and the one
routing marker of the whole sign-off run, which was recorded. t7 is the top at 12c0179 on r6's
views, with a band of port buffers under the partitions, test_mode buffered by script, a
320 ps slew limit on the whole design and the tree's leaves moved to their registers; its detailed
route stopped with the notch's south-edge pins unconnected (see its record). t7b is the same top
with those pins back on t6's track phase, routed to 0 markers; its routed row times clk_core at
SS for setup and at FF for hold, where line-buffer scan inputs miss.

t7b's sign-off row is its whole run (both modes, recorded): the worst setup and hold are the PHY
pins through r6's views. t7c and t7d are t7b after one and two rounds of the ECO stage (``make
ECO=1`` and ``ECO=2`` with the stage script of f1134f5), whose rows give clk_core at SS for
setup and at FF for hold in the final reports; their RTL column is the flow's commit, as for t7b.
t7d's sign-off row is its whole run; every hold check but the PHY pins' passes there.

r8 and r9 carry the new output stage (pin flops on the forwarded clock's leaf). r8 was placed and
used to choose the stage's leaf and its chain, and r8c ran its tree stage with the partition's own
clk_core tree; neither was routed. r9 is the partition on the RTL of 637de8c, placed with the flow
of 637de8c and taken from the tree stage on with that of c5c1b2c, which merged the partition's own
clk_core tree. Its routed row gives the PHY window against the partition's 22 ps at SS, the only
miss; clk_core meets by +16.6 ps at SS.

t9 is the top on r9's views, built in the same folder with the flow of 1ca590a's ancestors up to
its tree stage (SLVT trunk of affad31) and no ECO round (ECO=0). Its routed row is flat timing
of both levels at SS (``check-flat``): the PHY window on one pin a port, clk_core meets.

r10 is the partition on the RTL of 478a6a7 (the forwarded clock's inverter INVx1) with the flow of
the same commit, RVT clock-gate copies in its own clk_core tree, built whole in a fresh folder. Its
routed row is the PHY window against the partition's 23 ps at SS, met on every pin; clk_core meets
by +13.4 ps at SS.

t10a to t10e are tree-stage trials of the top on r9's views, all from t10a's placement (the clk_core
pin on the south edge): t10a with the stage of 217c9b9, t10b to t10d with changes at the taps that
were left out, and t10e with the top's own register tree of d66df80, which the flow keeps. Their
rows are the flow's own reports at SS on estimated wires.


t10 is the top at 6a25202 on r10's views, built in r10's folder with make's default chain (the
ECO rounds included). Its routed row is flat timing of both levels at SS after the rounds
(``make checks RUN=r10``): the worst setup is a PHY pin's window, the worst hold another's.

rel1 is the release run of release 1.0: ``make -j2 signoff RUN=rel1`` from a clean clone of fb54e33
with an empty build folder, both levels in one folder with make's default chain. The partition's
stage inputs are those of r10 and the top's those of t10, and with the thread count pinned the run
repeated both to the same netlists. Its partition rows are the partition's sign-off (the PHY window
against 23 ps at SS); its top rows are flat timing of both levels at SS (the PHY window) and the
top's sign-off, whose worst setup and hold are the PHY pins through the partition's view. The top's
sign-off was stopped in its DRC item with every other job on the machine and run again alone on the
same build and commit; it ended SIGNOFF OPEN with slack the one open item.

b1 is a what-if on rel1's routed top (``make trial-band RUN=rel1``): port 0's output stage added in
the top's band beside its port buffers, timed at SS with the top's constraints and the
partition's view. Its row is port 0's window with the chain INVx1 and HB2xp67, on unrouted new
nets.

b2 is the top with the band's output stages (the flow of 3165926, its RTL with the chain INVx1 and
HB2xp67), built through the tree stage on rel1's partition views. Its row is port 0's window at
SS from ``make band-timing``, through the partitions' views on estimated wires. b3 is the same
build with the chain INVx2 and HB3xp67 that the RTL carries from 644474a.

b4 is the top with the band's stages built from synthesis to its views, then through the top's sign-off (the flow
of 555b581, the partition of rel1). Its tree-stage row is port 0's window from ``make
band-timing``; its global-route row is the flow's own report (``clk_core`` setup, hold after
repair, both corners); its routed row is flat timing of both levels at SS, whose worst setup and
hold are the PHY window; its sign-off row is the top's sign-off, whose worst setup and hold are the
PHY pins. b5 is the flow of c1277db (the west pins beside the spine and the west leg, planned
repeaters on the band's scan chain ends), built through global route with 4 threads. b6 is b5's
placement taken through the tree stage and global route with the flow of 174d052, which repeats
the test-mode chain's long link.

c1 is both levels through their sign-off in one folder: the partition's folder copied from rel1
(no stage ran; its row is its sign-off on the tree of 37bc900, the PHY window against 23 ps at
SS), the top from b6's placement with the tree stage of 37bc900, which puts each band's
``scan_en`` and first scan input on planned repeaters, and the ECO rounds of eeb8824. Its tree and
global-route rows are the flow's own reports (``clk_core`` setup, hold after repair); its routed
row is flat timing of both levels at SS, and its sign-off row the top's sign-off, whose worst
setup and hold are the PHY pins.

c2 is c1's routed top taken through the ECO rounds of 60e96c9, which balance the top's register
groups again on the routed parasitics, and the final stage, by the flow's stage commands; its row
is flat timing of both levels at SS (the PHY window). Flat at SS its ``clk_core`` skew is 63.2 ps
(c1: 100.5 ps).

d1 is ``make -j2 signoff`` from a clean clone with an empty build folder on the files of 60e96c9:
both levels from synthesis, the partition's sign-off beside the top's build, then the top's
sign-off and the project's checks. Its rows are as c1's: the partition's sign-off (the PHY window
against 23 ps at SS), the top's flow reports at the tree stage and global route, flat timing of
both levels at SS and the top's sign-off, whose worst setup and hold are the PHY pins.

rel2 is the release run of release 1.1: one ``make -j2 signoff`` from a clean clone of 65018fd
with an empty build folder, with no pull or restart while it ran. Its rows are as d1's; its
partition repeated rel1's and d1's to the same netlists, databases and GDS, and its top d1's.

e1a and e1b take the ERROR_MASK change of ``eco/rtl.patch`` into copies of d1's routed top and
synthesized netlist with the ECO stage (``make hasel_dsc_eco1``), the second with slew repair. Their
rows are the top's own final reports at SS, not flat timing. The worst setup and hold are the PHY
pins, as in d1. e1a left 92 pins over the slew limit at SS, e1b none.

f1 takes the RTL with the mends of design review rows F1 to F7 through ``make -j2 signoff`` from a
clean clone of 6ac2795. Its partition rows are the flow's own reports. The routed partition meets
``clk_core`` at SS (+0.2 ps); its WNS, TNS and hold are those of the partition's own 23 ps PHY
window, which phy_data[15] misses by 0.5 ps of setup (see its record). Its sign-off row gives the worst
setup (that window) and hold (a scan hop at FF) of the items that had ended. The top's rows are the
flow's own reports at SS.

h1 is one ``make -j2 signoff`` from a clean clone of 1c32364 with an empty build folder, with no
change to the clone or the build while it ran. Its rows are as g1's: every flow report of both
levels, and the project's check reports apart from the paths they name, compare equal with those
of g1's build after g1's top was run again from its ECO rounds, and both levels' GDS are the same
to the byte.
