# Clock trees, then timing repair on propagated clocks

source flow/open.tcl
source flow/checks.tcl
source flow/clocks.tcl
set ::flow_test_inputs_free 1
read_sdc_strict $::env(SDC)
source flow/settings.tcl

set block [ord::get_db_block]
set report_dir $run_dir/$level/reports
file mkdir $report_dir

# The PHY window is judged one corner at a time once the tree exists (reports of the final
# stage), and repair here, with both corners loaded, would mix their forwarded-clock latencies.
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]

# memory clock pins leave the tree builder
# It would give the memories a tree of their own, clocked far earlier than the flops. They
# are hung on the register tree afterwards.
set memory_clocks [detach_memory_clocks]
set tree_options {}

# partition: own clk_core tree, the builder only builds the transmit clock's
if {$level eq "port_engine"} {
  detach_output_stage
  build_core_tree
  detailed_placement
  trim_core_tree 6 3.0
  detailed_placement
  hold_core_tree
  set tree_options [list -clk_nets [transmit_tree_nets]]
}

# top: own clk_core trunk to the partitions, the top's registers on taps at its ends
if {$level eq "hasel_dsc"} {
  source flow/trunk.tcl
  set taps [build_trunk]
  hang_top_sinks $taps
  hold_trunk {^clk_trunk_}
  set tree_options [list -clk_nets [tree_nets $taps]]
}

# trees
# Clock buffers are LVT, the repeaters that the builder puts on a long root net too.
set other_buffers [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}]
set_dont_use $other_buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -apply_ndr none -repair_clock_nets -balance_levels -dont_use_dummy_load {*}$tree_options
unset_dont_use $other_buffers
source flow/settings.tcl
if {$level eq "hasel_dsc"} {
  feed_memory_clocks $memory_clocks $taps
} else {
  attach_memory_clocks $memory_clocks
}

if {$level eq "port_engine"} {
  attach_output_stage tx_clk
}

write_db $run_dir/$level/5_1_tree.odb

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]
estimate_parasitics -placement

# top: the registers below each tap are delayed to the middle of the partitions' insertion
if {$level eq "hasel_dsc"} {
  balance_taps $taps
  hold_trunk {^clk_(top_|memory|balance)}
  estimate_parasitics -placement
  write_db $run_dir/$level/5_2_balanced.odb
}
report_clock_trees $report_dir/5_cts_tree_before_repair.txt

# repair on the tree
# Hold is repaired with a margin at both corners. The memories' inputs need about 50 ps of
# hold at each corner, which takes a few buffers an input.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -repair_tns 100 -max_passes 10
# A hold repair that runs out of buffers leaves its misses to the reports rather than stopping
# the stage (the top's tree has about 400 ps of skew between its own flops).
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

# reports at both corners on estimated wires
set report_prefix $report_dir/5_cts
source flow/report.tcl
report_clock_trees $report_dir/5_cts_tree.txt
if {$level eq "hasel_dsc"} {
  rename_trunk_nets
}

write_db $::env(STAGE_OUT)
