# Wire edits on the routed partition

source flow/open.tcl

set block [ord::get_db_block]
set output_dir [file dirname $::env(STAGE_OUT)]
set report_dir $run_dir/$level/reports
file mkdir $report_dir

# Each edit moves one net's jog to another track: the net, the x coordinate (DEF units) of the
# jog, its new x, the place of the marker that it removes, and the route as the router left it
# around the jog. An edit is applied only where the database still holds exactly that route, so
# a database routed anew is left as it is.
#
# r6: pad_ready[0] drops from M2 onto M3 at x 44.325 um, diagonally next to net670's rise from
# the M2 track above at x 44.361 um. The M3 enclosures of the two VIA23 come 18 by 8 nm apart at
# their corners, under the 20 nm corner spacing of M3, and the router's own count missed it. One
# M3 track further west the drop is clear of both net670 and the wire at x 44.253 um.
set edits {
  {
    u_stream/pad_ready[0] 44325 44289 {44343 16803} {
      {NEW M3 ( 44325 16620 ) ( * 16785 )}
      {NEW M2 ( 42777 16785 ) ( 44325 * )}
      {NEW M4 ( 44325 16620 ) ( 52209 * )}
      {NEW M3 ( 44325 16620 ) VIA34}
      {NEW M2 ( 44325 16785 ) VIA23}
    }
  }
}

# routes as DEF
write_def $output_dir/7_repair_routes.def
set file [open $output_dir/7_repair_routes.def]
set routes [read $file]
close $file
file delete $output_dir/7_repair_routes.def

# edit
set applied {}
foreach edit $edits {
  lassign $edit name old_x new_x place segments
  set def_name [string map {[ \\[ ] \\]} $name]
  set start [string first "\n    - $def_name " $routes]
  if {$start < 0} {
    puts "route repair: $name is not in this design, edit skipped"
    continue
  }
  set statement [string range $routes $start [string first ";" $routes $start]]
  set routing [string range $statement [string first "+ ROUTED" $statement] end]
  set lines [lmap line [split $routing \n] { regsub -all {\s+} [string trim $line] " " }]
  set missing [lmap segment $segments { if {$segment in $lines} continue; set segment }]
  if {[llength $missing] || [regexp -all " $old_x " $routing] != [llength $segments]} {
    puts "route repair: $name is not routed as listed, edit skipped"
    continue
  }

  # The net's new route replaces its old one through a DEF holding that net alone.
  regsub -all " $old_x " $routing " $new_x " routing
  set def_file $output_dir/7_repair_[llength $applied].def
  set file [open $def_file w]
  puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
  puts $file "UNITS DISTANCE MICRONS [$block getDbUnitsPerMicron] ;\nNETS 1 ;\n- $def_name $routing\nEND NETS\nEND DESIGN"
  close $file
  set net [$block findNet $def_name]
  odb::dbWire_destroy [$net getWire]
  read_def -floorplan_initialize $def_file
  if {[$net getWire] eq "NULL"} { error "route repair: $name lost its route" }
  puts "route repair: $name moved from x $old_x to $new_x"
  lappend applied $place
}

# The database keeps the router's GCell grid, so it is written before the check lays out its own.
write_db $::env(STAGE_OUT)

# check around each edit
# The router's checker reports false markers along the edges of its tiles (7 GCells), so the
# GCells are laid out to put every tile edge 1.75 um from the first edit's marker, whether the
# tiles start on the GCell grid's origin or half a tile from it.
if {[llength $applied]} {
  lassign [lindex $applied 0] center_x center_y
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set origin_x [expr {($center_x - 1750) % 3500}]
  set origin_y [expr {($center_y - 1750) % 3500}]
  $grid resetGrid
  $grid addGridPatternX $origin_x [expr {([$die dx] - $origin_x) / 1000}] 1000
  $grid addGridPatternY $origin_y [expr {([$die dy] - $origin_y) / 1000}] 1000
  foreach place $applied {
    lassign $place x y
    if {abs($x - $center_x) > 250 || abs($y - $center_y) > 250} {
      error "route repair: edits more than 0.25 um apart need a check of their own"
    }
  }
  set box [list [expr {$center_x - 1500}] [expr {$center_y - 1500}] \
    [expr {$center_x + 1500}] [expr {$center_y + 1500}]]
  drt::check_drc -box $box -output_file $report_dir/7_repair_drc.rpt -marker_name repair
  set markers [[$block findMarkerCategory repair] getMarkerCount]
  puts "route repair: $markers markers within 1.5 um of the edits"
  if {$markers > 0} {
    file rename -force $::env(STAGE_OUT) $::env(STAGE_OUT).unchecked
    error "route repair: $markers markers left, see $report_dir/7_repair_drc.rpt"
  }
}
