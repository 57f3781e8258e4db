# Utilization of a placed or routed database, and the channels between the top's partitions
# Usage: DB=6_final.odb OUT=build/checks/area/LEVEL openroad -no_init -exit scripts/check_area.tcl
# DB may also be a DEF, read over the kit's LEFs and those in LEFS.

set channel_limit 12.0
set db_file $::env(DB)
set out_dir $::env(OUT)
if {![file isfile $db_file]} {
  puts "check_area: FAIL, no database $db_file"
  exit 1
}
if {[file extension $db_file] eq ".def"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
  foreach lef [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : {}}] { read_lef $lef }
  read_def $db_file
} else {
  read_db $db_file
}
set block [ord::get_db_block]
set design [$block getName]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc area {box} { return [expr {[um [$box dx]] * [um [$box dy]]}] }

# cell areas by kind
set core [$block getCoreArea]
set core_area [area $core]
set cells 0
set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    if {[$master getName] eq "port_engine"} { lappend partitions $inst }
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL} ||
            [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
    set physical_area [expr {$physical_area + $size}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $size}]
  }
}
if {$cells == 0 || $core_area <= 0} {
  puts "check_area: FAIL, $design has $cells standard cells in a core of $core_area um2"
  exit 1
}
# Free area is that of the rows less the macros over them, so the top's notch and the partitions
# count as they are placed.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set row_area 0.0
set covered 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [area $box]}]
  foreach macro $macro_boxes {
    set dx [expr {min([$box xMax], [$macro xMax]) - max([$box xMin], [$macro xMin])}]
    set dy [expr {min([$box yMax], [$macro yMax]) - max([$box yMin], [$macro yMin])}]
    if {$dx > 0 && $dy > 0} { set covered [expr {$covered + [um $dx] * [um $dy]}] }
  }
}
set free_area [expr {$row_area - $covered}]
if {$free_area <= 0} {
  puts "check_area: FAIL, $design has no free row area ($row_area um2 of rows, $covered under macros)"
  exit 1
}
set utilization [expr {100.0 * $cell_area / $free_area}]

# channels between neighbouring partitions, west to east
set results {}
set channels {}
if {$design eq "hasel_dsc"} {
  if {[llength $partitions] != 4} {
    lappend results [list partitions 0 "[llength $partitions] placed, 4 expected"]
  }
  set row {}
  foreach inst $partitions { lappend row [list [[$inst getBBox] xMin] $inst] }
  set row [lsort -integer -index 0 $row]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west [[lindex $row [expr {$i - 1}] 1] getBBox]
    set east [[lindex $row $i 1] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    set overlap [expr {min([$west yMax], [$east yMax]) - max([$west yMin], [$east yMin])}]
    set name "[[lindex $row [expr {$i - 1}] 1] getName]-[[lindex $row $i 1] getName]"
    lappend channels [list $name $width [um $overlap]]
    lappend results [list channel/$name [expr {$width > 0.0 && $width <= $channel_limit && $overlap > 0}] \
      [format "%.3f um wide, sides face for %.1f um (at most %.1f um)" $width [um $overlap] $channel_limit]]
  }
}

# report
file mkdir $out_dir
set report [open $out_dir/area.rst w]
set title "Utilization and channels of $design"
puts $report "$title\n[string repeat = [string length $title]]\n"
puts $report "Read from $db_file. Utilization is the standard cells' area over the free area, which is"
puts $report "the area of the rows less the macros over them. Fill, tap, end-cap, decap and antenna cells are"
puts $report "left out of the cells.\n"
puts $report "================================  ============="
puts $report "Figure                            Value"
puts $report "================================  ============="
puts $report [format "%-32s  %d" "Standard cells" $cells]
puts $report [format "%-32s  %.1f" "Cell area (um2)" $cell_area]
puts $report [format "%-32s  %.1f" "Physical-only cells (um2)" $physical_area]
puts $report [format "%-32s  %.1f" "Core area (um2)" $core_area]
puts $report [format "%-32s  %.1f" "Macro area (um2)" $macro_area]
puts $report [format "%-32s  %.1f" "Row area (um2)" $row_area]
puts $report [format "%-32s  %.1f" "Free area (um2)" $free_area]
puts $report [format "%-32s  %.1f%%" "Utilization" $utilization]
puts $report "================================  =============\n"
if {[llength $channels]} {
  puts $report "==========================  ==========  =============  ======"
  puts $report "Channel                     Width (um)  Facing (um)    Result"
  puts $report "==========================  ==========  =============  ======"
  foreach channel $channels {
    lassign $channel name width facing
    set verdict [expr {$width > 0.0 && $width <= $channel_limit && $facing > 0 ? "PASS" : "FAIL"}]
    puts $report [format "%-26s  %10.3f  %13.1f  %s" $name $width $facing $verdict]
  }
  puts $report "==========================  ==========  =============  ======"
}
foreach entry $results {
  lassign $entry item ok figure
  if {!$ok} { puts $report "\nFAIL $item: $figure" }
}
close $report

set failed [llength [lsearch -all -index 1 $results 0]]
set widths [lmap channel $channels { format %.2f [lindex $channel 1] }]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "check_area: $verdict, $design utilization [format %.1f $utilization]% ($cells cells)[expr {[llength $channels] ? ", channels [join $widths {, }] um (at most $channel_limit)" : ""}] ($out_dir/area.rst)"
exit [expr {$failed ? 1 : 0}]
