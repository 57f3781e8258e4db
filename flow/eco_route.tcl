# ECO rounds on a routed database: the snapshot of cells and nets before the edits, detailed
# placement of what changed, and routing of the nets that changed

# the pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# cell and place of every instance, and the pins of every net
proc eco_snapshot {} {
  global before pins_before
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Detailed placement that moves only the cells added or resized since the snapshot
proc place_new_cells {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The router can stop on a pin without access point of an untouched cell beside a new one
# (DRT-1231 on c1, at a flop's SI next to the round's buffers). The nets of every cell within
# reach (um) of a new, resized or moved one, or of a cell that the router stopped on, lose their
# wires as well.
proc clear_neighbours {reach {stopped {}}} {
  global before
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $reach]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed [$inst getBBox]
    }
  }
  foreach name $stopped {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: the router stopped on $name, which is not in the design" }
    lappend changed [$inst getBBox]
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach other $changed {
      if {[$box xMin] < [$other xMax] + $margin && [$box xMax] > [$other xMin] - $margin &&
          [$box yMin] < [$other yMax] + $margin && [$box yMax] > [$other yMin] - $margin} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
  }
  puts "eco: [llength $changed] cells changed or stopped on, $cleared nets within $reach um of them cleared"
}

# Routes the nets whose pins changed or whose cells moved since the snapshot, and their
# neighbours' nets, inside the incremental global route that the caller started. With scope
# "signals" every signal net is routed again from its guides, and only the clock nets keep their
# wires. A stage with markers left writes its database as .unchecked and stops.
proc eco_route {report_prefix output {scope changed}} {
  global before pins_before
  set block [ord::get_db_block]
  if {$scope eq "signals"} {
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: $cleared signal nets to route again"
    global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
    detailed_route -output_drc ${report_prefix}_drc.rpt -drc_report_iter_step 10 -verbose 1
    check_antennas -report_file ${report_prefix}_antennas.txt
    set markers [detailed_route_num_drvs]
    puts "eco: $markers markers left"
    if {$markers > 0} {
      write_db $output.unchecked
      error "eco: $markers routing markers left, see ${report_prefix}_drc.rpt"
    }
    return
  }

  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set old $before([$inst getName])
        if {[lindex $old 0] ne [[$inst getMaster] getName] || [lindex $old 1] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {!$changed} continue
    lappend touched $name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [llength $touched] nets to route again"

  # After a stop on a pin without access point the route runs again, with the reach widened and
  # the cells of the pins that it stopped on cleared around too. On f1's partition it stopped
  # on the SI of an unchanged flop whose scan hop had got a hold buffer.
  clear_neighbours 1.0
  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
  set stopped {}
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc ${report_prefix}_drc.rpt -drc_report_iter_step 10 -verbose 1} message]} break
    if {$attempt >= 4 || ![string match *DRT-1231* $message]} { error $message }
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $message] {
      lappend stopped [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    puts "eco: detailed route stopped (attempt $attempt): $message"
    global_route -start_incremental
    clear_neighbours [expr {2.0 * $attempt}] [lsort -unique $stopped]
    global_route -end_incremental
  }
  check_antennas -report_file ${report_prefix}_antennas.txt

  set markers [detailed_route_num_drvs]
  puts "eco: $markers markers left"
  if {$markers > 0} {
    write_db $output.unchecked
    error "eco: $markers routing markers left, see ${report_prefix}_drc.rpt"
  }
}
