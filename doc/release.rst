Release 1.0 (draft)
===================

Release 1.0 will hand over ``hasel_dsc``, the four-port, eight-slice DSC
encoder, as one hard macro with four copies of ``port_engine`` inside, built
in ASAP7 at 900 MHz. This note is a draft. **No release run exists yet, and
the design is not signed off.** Every figure in the tables below is still to
come from the release run, and until that run ends with SIGNOFF PASS at both
levels this note releases nothing.

The latest routed pair is the top of run t10 on the partition of run r10, in
one build folder. The partition's whole sign-off run ended SIGNOFF PASS; the
top's ended with the PHY outputs open through the partition's Liberty view,
while flat timing across both levels meets the PHY window at SS and FF.
*Integration notes*, Open items, lists what is still open with its figures,
which are the state before the release.


Release run
-----------

The release run rebuilds both levels from a clean checkout of the release
commit with ``make -j2 signoff``, whose default chain includes the top's ECO
rounds and runs the partition's sign-off while the top is built. It then runs the sign-off command with
``--release`` on each level, which allows no open item.
The project's own checks (``make checks``) run on the same build.

=======================================  ==========================
Item                                     Release run
=======================================  ==========================
Release commit                           to come
Partition run, verdict                   to come
Top run, verdict                         to come
Project checks                           to come
=======================================  ==========================


Figures
-------

=============================================  ===================  ==========
Figure                                         Target               Release
=============================================  ===================  ==========
Sustained pixel rate, slowest port             510 Mpx/s            to come
``clk_core`` setup and hold, both modes        0                    to come
PHY window, every port, SS and FF              within 25 ps         to come
``clk_core`` skew and insertion, SS            100 ps, 600 ps       to come
``tx_clk`` skew and insertion, SS              80 ps, 350 ps        to come
Insertion delays at SS, TT and FF              (reported)           to come
Static IR drop, ``VDD`` and ``VSS``            3% per rail          to come
Power on the workload run, TT                  (reported)           to come
DRC and LVS                                    clean                to come
=============================================  ===================  ==========


Deliverables
------------

The release will contain the views that ``make views`` builds for both levels
(GDS, LEF abstract, Liberty, netlist, SPEF and the SDC of ``func`` and
``shift``), the RTL with its testbench, the constraints, and the documents.
*Integration notes*, Views, gives each file with its corners and its make
target. The SRAM macros are the kit's abstract memories with typical views
only, so the chip must supply its own, and every figure that rests on their
views will be marked as an estimate.


Known limitations
-----------------

This section will list whatever the release run leaves open. At present it
would be every item of *Integration notes*, Open items.
