# Timing, electrical, area and flavour reports of a stage
# Expects the design and its constraints loaded, and report_prefix set. A stage that has
# routed or read parasitics sets report_parasitics to none.

if {![info exists report_parasitics] || $report_parasitics eq "placement"} {
  estimate_parasitics -placement
}
file mkdir [file dirname $report_prefix]

report_worst_slack -max > ${report_prefix}_summary.txt
report_worst_slack -min >> ${report_prefix}_summary.txt
report_tns >> ${report_prefix}_summary.txt

# worst setup and hold endpoint of each group at each corner
foreach corner $corners {
  set out [open ${report_prefix}_summary.txt a]
  puts $out "\ncorner $corner"
  close $out
  report_checks -scenes $corner -path_delay max -group_path_count 1 -format end >> ${report_prefix}_summary.txt
  report_checks -scenes $corner -path_delay min -group_path_count 1 -format end >> ${report_prefix}_summary.txt
}

# worst paths of each clock's group, which setup finds at the slow corner
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -group_path_count 5 -path_group $name -format end >> ${report_prefix}_summary.txt
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -path_group $name \
    -fields {fanout cap slew} -digits 1 > ${report_prefix}_$name.txt
}
report_checks -path_delay min -group_path_count 10 -format end > ${report_prefix}_hold.txt

report_check_types -max_slew -max_capacitance -max_fanout -violators > ${report_prefix}_electrical.txt
with_output_to_variable area { report_design_area }
set out [open ${report_prefix}_cells.txt w]
puts $out $area
close $out

# flavour mix of the standard cells
set flavour_count {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} { dict incr flavour_count $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavour_count]]
set out [open ${report_prefix}_cells.txt a]
puts $out "standard cells $cells"
dict for {flavour count} $flavour_count {
  puts $out [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $out
