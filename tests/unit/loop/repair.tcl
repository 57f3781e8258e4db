# Rough timing of the quick pe_code netlist: fanout buffering only, no placement or wires.
foreach f [glob build/loop/lib/*_RVT_SS*.lib] { read_liberty $f }
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(NETLIST)
link_design pe_code
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk_core]
set_input_delay 200 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk_core [all_outputs]
set_timing_derate -late 1.05
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_max_fanout 24 [current_design]
repair_design
report_worst_slack -max
report_tns
if {![info exists ::env(SKIP_ENDS)]} { report_checks -path_delay max -group_path_count 30000 -endpoint_path_count 1 -format end > $::env(OUT)/ends.txt }
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {fanout} -digits 0 > $::env(OUT)/paths.txt
