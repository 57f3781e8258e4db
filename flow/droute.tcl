# Detailed route

source flow/open.tcl
source flow/settings.tcl

set report_dir $run_dir/$level/reports
file mkdir $report_dir

detailed_route -output_drc $report_dir/7_droute_drc.rpt -drc_report_iter_step 10 -verbose 1

check_antennas -report_file $report_dir/7_droute_antennas.txt

# A stage with unrouted nets or markers left stops here. The count is the router's own tally of
# its last iterations, and r6 left one M3 marker that it had not counted, so a clean count does
# not rule out a marker that the routing sign-off finds. The partition's route repair mends those.
set markers [detailed_route_num_drvs]
puts "droute: $markers markers left"
if {$markers > 0} {
  write_db $::env(STAGE_OUT).unchecked
  error "droute: $markers routing markers left, see $report_dir/7_droute_drc.rpt"
}

write_db $::env(STAGE_OUT)
