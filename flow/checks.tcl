# Checks that stop a stage

# Reads an SDC in which every object query must find something (unless it says -quiet).
proc read_sdc_strict {file} {
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach command $commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} { error "constraints: $message" }
}

# Every timing endpoint has a check and every register a clock. The port of a forwarded clock
# is the source of its generated clock, not an endpoint, and is left out.
proc check_constrained {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  }
  set findings {}
  foreach line [split $report "\n"] {
    if {[string trim $line] eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoint} $line]} continue
    set name [string trim $line]
    if {$name in $sources} continue

    # check_setup also lists endpoints that only a set_max_delay from an unclocked port bounds
    if {[regexp {^\s} $line] && [llength [get_pins -quiet $name]]} {
      set scratch [file join [pwd] [file dirname $::env(STAGE_OUT)] check_constrained.txt]
      report_checks -to [get_pins $name] -format end > $scratch
      set timed [read [set file [open $scratch]]]
      close $file
      if {[regexp {\((MET|VIOLATED)\)} $timed]} continue
    }
    lappend findings $line
  }
  if {[llength $findings]} {
    puts [join $findings "\n"]
    error "constraints: unconstrained endpoints, unclocked registers, loops or broken generated clocks"
  }
}

# Macros are placed and fixed inside the core, on the grid, in an allowed orientation,
# and apart from each other.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni $orientations} {
      error "macros: $name is in [$inst getOrient], allowed are $orientations"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros: $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin is on its net, and once cells sit in rows, each net is one piece reaching
# every pin.
proc check_supplies {placed} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        error "supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  if {$placed} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}
