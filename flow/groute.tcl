# Global route, antennas and repair on global-route parasitics

source flow/open.tcl
source flow/checks.tcl
set ::flow_test_inputs_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl

set report_dir $run_dir/$level/reports
file mkdir $report_dir

# PHY window: judged one corner at a time in the final reports
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]

# route
# Overflow stops the stage here rather than in detailed routing.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_groute_congestion.rpt -verbose
estimate_parasitics -global_routing

# antennas
# ASAP7's technology LEF has no antenna rules, so the repair is expected to find nothing.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $report_dir/6_groute_antennas.txt

# repair on routed estimates, then legalize and reroute what moved
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
# At the top, hold repair on global-route parasitics had not finished its first pass after
# 25 minutes, so the top's hold is repaired at the tree stage only.
if {$level eq "port_engine"} {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
}
# With its own trunk the top leaves only a few dozen hold misses to this stage, which a short
# repair mends. Its cap keeps a tree fault from filling the channels.
if {$level eq "hasel_dsc"} {
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2} message]} {
    puts "hold repair stopped: $message"
  }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_groute_congestion_repair.rpt
check_placement -verbose
global_connect

# reports at both corners on global-route parasitics
estimate_parasitics -global_routing
set report_prefix $report_dir/6_groute
set report_parasitics none
source flow/report.tcl
source flow/clocks.tcl
report_clock_trees $report_dir/6_groute_tree.txt

write_db $::env(STAGE_OUT)
