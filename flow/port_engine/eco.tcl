# ECO on the routed partition: hold on the routed layout's parasitics
#
# On f1 two scan hops into clock-gated pixel buffers (u_code/u_predict/sad to pixel_q SI) lost
# about 12 ps of hold between global and detailed routing, and missed by 2.0 and 0.8 ps at FF,
# since the flow's hold repair had run on global-route estimates only. This round repairs hold
# once more on the extracted routed layout, with the flow's margin, and routes the signal nets
# again.

# Round 1 writes 7_eco.odb from the routed database, and round n 7_eco<n>.odb from the round
# before; each extracts its own input first, into <round>_parasitics.spef.
set output $::env(STAGE_OUT)
set output_dir [file dirname $output]
set round [join [lrange [split [file rootname [file tail $output]] _] 0 1] _]
set parasitics $output_dir/${round}_parasitics.spef

# parasitics of the routed layout
# Extraction rewrites the wires and drops the router's patches, so it runs in a session of its
# own that writes no database.
if {[file extension $output] eq ".spef"} {
  set corners {slow}
  source flow/open.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output
  exit
}

# hold is judged at FF and TT, and setup at SS
set corners {slow fast typical}
source flow/open.tcl
source flow/checks.tcl
set ::flow_test_inputs_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
# the PHY outputs' stage is fixed (flow/outstage.tcl), as in the other stages after the tree
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]

# Every net keeps the routed layout's parasitics, and a net that the repair changes is estimated
# from placement again. With the SPEF alone, new nets got no wire at all (EST-0027).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $parasitics
}

set block [ord::get_db_block]
set report_dir $run_dir/$level/reports
file mkdir $report_dir
set report_prefix $report_dir/$round

source flow/eco_route.tcl
eco_snapshot

report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin \
  -format end > ${report_prefix}_hold_before.txt

# A round whose input holds every hold path with the flow's margin passes that database on
# unchanged, so the make's fixed number of rounds ends early once the layout is clean.
set worst_hold [worst_slack -min]
set worst_setup [worst_slack -max]
puts [format "eco: input has worst hold %.1f ps and worst setup %.1f ps" $worst_hold $worst_setup]
if {$worst_hold >= $hold_margin} {
  # file copy keeps the input's time, which would leave the output older than its stamp
  file copy -force $::env(STAGE_IN) $output
  file mtime $output [clock seconds]
  puts "eco: nothing to repair, input passed on as $output"
  exit
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
place_new_cells
check_placement -verbose

# An incremental route of the changed nets and their neighbours stopped on f1 after 17 minutes
# on the SI pin of an unchanged flop, whose net had been cleared as a neighbour's (DRT-1231, no
# access point among the wires kept around it). Every signal net is therefore routed again
# from its guides, which takes about as long as that one attempt did.
eco_route $report_prefix $output signals

check_placement -verbose
if {![design_is_routed]} { error "eco: the design has unrouted nets" }
write_db $output
