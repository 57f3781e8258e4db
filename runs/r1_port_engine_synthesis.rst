r1: first synthesis of the port engine
======================================

The first synthesis of ``port_engine`` ran on the RTL of commit 8fb761a with ``ICH_ENTRIES`` at 16,
through ORFS Yosys with the slang front end, hierarchical, mapped at the slow corner to RVT, LVT
and SLVT cells with the flow's dont-use list (no DFFHQx4, DFFLQx4 or non-RVT flops). The cell
count comes from ``scripts/cell_mix.py`` on the netlist, and the per-module figures from the
netlist's uniquified modules.

======================  ==========  =============================================
Figure                  r1          Target
======================  ==========  =============================================
cells                   102,435     28,000 planned, 84,000 at most (1.5 x 56,000)
logic cells             94,245
buffers                 8,176
flops                   12,602      5,600 on the core clock (8 chains of 700)
SLVT share              23.3%       32% at most
standard-cell area      12,533 um2
======================  ==========  =============================================

The history search dominated: ``pe_history`` had 29,719 cells and 1,502 flops, against 6,000
cells in the plan. Rate control (10,428), the coding pipeline's own registers (10,285), quantization
(9,458), prediction (8,851) and the above-line window (7,770) followed.

At 54% the outline came out at 180.1 x 143.9 um of core, against the planned 100 x 80 um, and
scan needs 1,515 flops on each of the eight core chains.

Outcome
-------

``ICH_ENTRIES`` was set to 8 for the next run. The size bar and the chain length are listed in
``signoff/pending``.

Not run
-------

Placement of this netlist was started twice and stopped by the stage's own checks (the
forwarded-clock port counted as an unconstrained endpoint, then new repair buffers without a
supply connection). Both were fixed in the flow before r2, so r1 has no placed figures.
