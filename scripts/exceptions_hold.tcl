# Hold cuts inside one clock: each path false in its mode, or timed here with its cut lifted
#
# sta -no_init -exit scripts/exceptions_hold.tcl from the project's root, with
#   LEVEL=<top module>  NETLIST=<netlist>  SDC=<one mode's constraint files>  CORNER=slow|fast
#   CUTS=<pairs of side and the variable that the constraints hand the cut, e.g. "from held_words">
#   LIBS=<further Liberty files, optional>  SPEF=<parasitics, optional>  REPORT=<output file>
#
# A hold cut on a crossing also cuts the paths that its cells have inside their own clock. With
# the cut lifted, each such path is judged:
#   scan     ends at a scan input whose scan enable the mode holds at 0, so it is false
#   func     ends at a data input whose scan enable the mode holds at 1, so it is false
#   timed    any other, a true path, which must meet hold here
# Paths are counted by startpoint and endpoint, at most 20 startpoints an endpoint.

foreach name {LEVEL NETLIST SDC CORNER CUTS REPORT} {
  if {![info exists ::env($name)]} {
    puts "exceptions_hold: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts "exceptions_hold: FAIL, corner $corner is neither slow nor fast"
  exit 1
}

# kit, memories and further views
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {slow SS fast FF} $corner]
suppress_msg 1111
suppress_msg 1140
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_${date}${suffix}
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) { read_liberty $lib }
}

# design and constraints
read_verilog $::env(NETLIST)
if {![link_design $::env(LEVEL)]} {
  puts "exceptions_hold: FAIL, $::env(LEVEL) does not link"
  exit 1
}
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

proc clock_name {path_end property} {
  set clock [get_property $path_end $property]
  if {$clock eq "" || $clock eq "NULL"} { return "" }
  return [get_name $clock]
}

# A generated clock counts as its master's.
proc clock_root {name} {
  if {$name eq ""} { return "" }
  set clock [sta::find_clock $name]
  while {[$clock is_generated]} {
    set clock [$clock master_clock]
  }
  return [get_name $clock]
}

set out [open $::env(REPORT) w]
puts $out "level $::env(LEVEL), corner $corner, constraints $::env(SDC)"
set failed 0
foreach {side variable} $::env(CUTS) {
  if {$side ni {from to} || ![info exists ::$variable]} {
    puts $out "cut -$side \$$variable: not set by the constraints"
    set failed 1
    continue
  }
  set objects [set ::$variable]
  if {[llength $objects] == 0} {
    puts $out "cut -$side \$$variable: matches nothing"
    set failed 1
    continue
  }

  # lift the cut, list its paths, restore it
  unset_path_exceptions -hold -$side $objects
  set path_ends [find_timing_paths -path_delay min -$side $objects -group_path_count 1000000 \
                   -endpoint_path_count 20 -unique_paths_to_endpoint]

  set counts {scan 0 func 0 timed 0 other_clock 0}
  set worst ""
  set seen {}
  foreach path_end $path_ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end_pin [get_property $path_end endpoint]
    set end [get_full_name $end_pin]
    if {[dict exists $seen "$start $end"]} continue
    dict set seen "$start $end" 1
    set launch [clock_name $path_end startpoint_clock]
    set capture [clock_name $path_end endpoint_clock]
    if {$launch eq "" || [clock_root $launch] ne [clock_root $capture]} {
      dict incr counts other_clock
      continue
    }
    set pin [get_property $end_pin lib_pin_name]
    set scan_enable [get_pins -quiet [get_full_name [get_cells -of_objects $end_pin]]/SE]
    set enable [expr {[llength $scan_enable] ? [sta::pin_sim_logic_value $scan_enable] : "none"}]
    if {$pin eq "SI" && $enable eq "0"} {
      set kind scan
    } elseif {$pin eq "D" && $enable eq "1"} {
      set kind func
    } else {
      set kind timed
    }
    set text ""
    if {$kind eq "timed"} {
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        set text "unconstrained with the cut lifted"
        set failed 1
      } else {
        set text [format "hold slack %.1f ps" $slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set failed 1 }
      }
    }
    dict incr counts $kind
    puts $out [string trimright [format "  %-6s %-10s %s -> %s %s" $kind $launch $start $end $text]]
  }
  set_false_path -hold -$side $objects

  # Objects that launch or capture nothing are untimed, which no cut can stand for.
  if {[dict size $seen] == 0} {
    puts $out "  no timed hold path with the cut lifted"
    set failed 1
  }
  set summary [format "cut -%s \$%s (%d objects): %d scan, %d functional, %d timed (worst hold %s), %d between clocks" \
                 $side $variable [llength $objects] [dict get $counts scan] [dict get $counts func] \
                 [dict get $counts timed] [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}] \
                 [dict get $counts other_clock]]
  puts $out $summary
  puts $summary
}
close $out

if {$failed} {
  puts "exceptions_hold: FAIL ($::env(LEVEL), $corner), see $::env(REPORT)"
  exit 1
}
puts "exceptions_hold: PASS ($::env(LEVEL), $corner)"
