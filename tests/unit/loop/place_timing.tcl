# Rough placed timing of the quick pe_code netlist with RVT and LVT: synthesis buffers removed,
# global placement, buffering, setup repair with VT swap.
foreach f [glob build/loop/lib/*_RVT_SS*.lib build/loop/lib/*_LVT_SS*.lib] { read_liberty $f }
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef /opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog $::env(NETLIST)
link_design pe_code
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk_core]
set_input_delay 200 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk_core [all_outputs]
set_timing_derate -late 1.05
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
remove_buffers
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
source /opt/orfs/flow/platforms/asap7/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set_thread_count 4
global_placement -density 0.6 -skip_nesterov_place
global_placement -density 0.6
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 0 -max_passes 200
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30000 -endpoint_path_count 1 -format end > $::env(OUT)/timed_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 0 > $::env(OUT)/timed_paths.txt
