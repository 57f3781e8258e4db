# Reports of the routed block in one mode at one corner, on extracted parasitics
# One corner a session, because with several loaded a generated clock's latency mixes them.

set mode $::env(MODE)
set corners [list $::env(CORNER)]
source flow/open.tcl
source flow/checks.tcl
source flow/clocks.tcl

set output_dir [file dirname $::env(STAGE_OUT)]
set report_dir $run_dir/$level/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc_strict constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER) $output_dir/6_final.spef

set report_prefix $report_dir/8_final_${mode}_$::env(CORNER)
set report_parasitics none
source flow/report.tcl
report_clock_trees ${report_prefix}_tree.txt
if {$level eq "hasel_dsc" && $mode eq "func"} {
  source flow/trunk_report.tcl
  report_trunk ${report_prefix}_trunk.txt $::env(CORNER)
}
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators \
  > ${report_prefix}_electrical.txt

# PHY window: each pin against its forwarded clock at the pin
set phy [get_ports -quiet {phy*_data[*] phy*_ctrl[*]}]
if {$mode eq "func" && [llength $phy]} {
  report_checks -path_delay max -to $phy -group_path_count 40 -endpoint_path_count 1 -format end \
    > ${report_prefix}_phy.txt
  report_checks -path_delay min -to $phy -group_path_count 40 -endpoint_path_count 1 -format end \
    >> ${report_prefix}_phy.txt
  report_checks -path_delay max -to $phy -format full_clock_expanded >> ${report_prefix}_phy.txt
  report_checks -path_delay min -to $phy -format full_clock_expanded >> ${report_prefix}_phy.txt
}

# hand-off constraints of the mode, with the tree's reference pins resolved
if {$::env(CORNER) eq "slow"} {
  write_sdc -no_timestamp $output_dir/6_final_$mode.sdc
}
