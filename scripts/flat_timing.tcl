# Setup and hold of the whole design linked flat, per clock, at one corner
# Usage: CORNER=slow TOP_NETLIST=... PARTITION_NETLIST=... TOP_SPEF=... PARTITION_SPEF=... OUT=...
#        sta -no_init -exit scripts/flat_timing.tcl

if {![info exists flat_session]} {
  set flat_check flat_timing
  source [file dirname [info script]]/flat_open.tcl
}

# figures of one path group: worst slack, total negative slack and failing endpoints, in ps
# A search frees the path ends of the one before, so each is read at once. TNS and the count
# stop at the worst endpoint_limit endpoints, which a far-off run reaches and a closing one doesn't.
set endpoint_limit 20000
proc group_figures {group min_max} {
  global endpoint_limit
  set worst [find_timing_paths -path_group [list $group] -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} { return {} }
  set wns [expr {[[lindex $worst 0] slack] * 1e12}]
  set endpoint [get_full_name [[lindex $worst 0] pin]]
  set tns 0.0
  set failing 0
  if {$wns < 0} {
    foreach path_end [find_timing_paths -path_group [list $group] -path_delay $min_max -group_path_count $endpoint_limit \
                        -endpoint_path_count 1 -slack_max 0.0] {
      set tns [expr {$tns + [$path_end slack] * 1e12}]
      incr failing
    }
  }
  return [list $wns $tns $failing $endpoint]
}

set rows {}
set worst_setup ""
set worst_hold ""
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set setup [group_figures $group max]
  set hold [group_figures $group min]
  if {![llength $setup] && ![llength $hold]} continue
  lappend rows [list $group $setup $hold]
  if {[llength $setup] && ($worst_setup eq "" || [lindex $setup 0] < $worst_setup)} { set worst_setup [lindex $setup 0] }
  if {[llength $hold] && ($worst_hold eq "" || [lindex $hold 0] < $worst_hold)} { set worst_hold [lindex $hold 0] }
}
if {![llength $rows] || $worst_setup eq "" || $worst_hold eq ""} {
  flat_fail flat_timing "no timed path found at $corner"
}

# report
proc cell {figures index format} {
  if {![llength $figures]} { return "--" }
  return [format $format [lindex $figures $index]]
}
set report [open $out_dir/flat_timing_$corner.rst w]
set title "Flat timing at the $corner corner"
puts $report "$title\n[string repeat = [string length $title]]\n"
puts $report "OpenSTA on $::env(TOP_NETLIST) with $::env(PARTITION_NETLIST) linked for every partition, SPEF"
puts $report "$::env(TOP_SPEF) and $::env(PARTITION_SPEF) (read -path for each instance), $sdc_file with"
puts $report "the exceptions of $partition_sdc set on each instance ($exceptions_set set, $exceptions_skipped"
puts $report "skipped), clocks propagated."
puts $report "Slack in ps, TNS summed over failing endpoints (the worst $endpoint_limit of a group at most,"
puts $report "where the count then reads $endpoint_limit). Loaded nets' drivers without parasitics: $unannotated,"
puts $report "drivers of nets without a load and without parasitics: $unloaded, drivers with some of their"
puts $report "pins missing from the SPEF: $partially_annotated.\n"
set rule "=================  ========  ==========  =======  ========  ==========  ======="
puts $report $rule
puts $report [format "%-17s  %8s  %10s  %7s  %8s  %10s  %7s" "Group" "Setup" "Setup TNS" "Failing" "Hold" "Hold TNS" "Failing"]
puts $report $rule
foreach row $rows {
  lassign $row group setup hold
  puts $report [format "%-17s  %8s  %10s  %7s  %8s  %10s  %7s" $group \
    [cell $setup 0 %.1f] [cell $setup 1 %.1f] [cell $setup 2 %d] [cell $hold 0 %.1f] [cell $hold 1 %.1f] [cell $hold 2 %d]]
}
puts $report "$rule\n"
puts $report "Worst endpoints:\n"
foreach row $rows {
  lassign $row group setup hold
  if {[llength $setup] && [lindex $setup 0] < 0} { puts $report "* $group setup: ``[lindex $setup 3]``" }
  if {[llength $hold] && [lindex $hold 0] < 0} { puts $report "* $group hold: ``[lindex $hold 3]``" }
}
close $report

# the worst paths in full, for the reader
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/flat_setup_$corner.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out_dir/flat_hold_$corner.txt

set failed [expr {$worst_setup < 0 || $worst_hold < 0 || $unannotated > 0}]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "flat_timing: %s, %s setup WNS %.1f ps, hold WNS %.1f ps over %d groups, %d unannotated drivers (%s)" \
  $verdict $corner $worst_setup $worst_hold [llength $rows] $unannotated $out_dir/flat_timing_$corner.rst]
flat_done flat_timing $failed
