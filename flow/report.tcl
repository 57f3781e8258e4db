# Timing, electrical, area and flavour reports of a stage at the slow corner
# Expects the design and its constraints loaded, and report_prefix set.

estimate_parasitics -placement
set reports [file dirname $report_prefix]
file mkdir $reports

with_output_to_variable summary {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
set out [open ${report_prefix}_summary.txt w]
puts $out $summary

# worst paths of each clock's group, which setup finds at the slow corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 1 -path_group $name -format end
  }
  puts $out "$name:\n$paths"
  with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 \
      -path_group $name -fields {fanout cap slew} -digits 1
  }
  set detail [open ${report_prefix}_$name.txt w]
  puts $detail $paths
  close $detail
}
close $out

with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set out [open ${report_prefix}_electrical.txt w]
puts $out $electrical
close $out

with_output_to_variable area { report_design_area }

# flavour mix of the standard cells
set flavour_count {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavour_count $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavour_count]]
set out [open ${report_prefix}_cells.txt w]
puts $out $area
puts $out "standard cells $cells"
dict for {flavour count} $flavour_count {
  puts $out [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $out
