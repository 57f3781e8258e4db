# Abstract views of a routed level for the next one up: LEF, and Liberty for one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.

set output $::env(STAGE_OUT)
if {[regexp {_(slow|fast|typical)\.lib$} $output -> corner]} {
  set corners [list $corner]
} else {
  set corners {slow}
}
source flow/open.tcl

# no driving cell, whose delay would be counted into every arc of the view
# Scan enable is held low as in functional mode. The scan inputs' checks have no condition in
# the kit's Liberty, so they stay in the view for the next level's shift mode.
set ::flow_abstract 1
set stage [file rootname [file tail $::env(STAGE_IN)]]

# the mode's constraints
# The path search below times the block before the model is written, and the model then takes
# those arrivals, with the constraints' 10 fF on every output, and adds the next level's load to
# the driver once more. Output arcs came out up to 37 ps late at SS that way, so the outputs are
# left unloaded, before the parasitics are read.
proc read_mode_sdc {} {
  read_sdc $::env(SDC)
  set_load 0 [all_outputs]
}

if {$stage eq "6_final"} {
  # the arcs carry the clock trees' insertion
  set ::clock_tree_built 1
  read_mode_sdc
  set_propagated_clock [all_clocks]
  read_spef -corner [lindex $corners 0] [file dirname $::env(STAGE_IN)]/6_final.spef
} elseif {$stage eq "5_cts"} {
  # Early views of a block with its trees, for a top that starts before the block is routed
  set ::clock_tree_built 1
  read_mode_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  # Early views of a placed block keep ideal clocks. Propagated through the clock nets before
  # the tree, they gave outputs up to 9.4 ns, and the clock pins carry every flop's load.
  read_mode_sdc
  estimate_parasitics -placement
}

# The view carries each forwarded clock as an output of its transmit clock, so that the next
# level can trace its own generated clock through the block.
set forwarded {}
foreach clock [get_clocks -quiet fwd_clk*] {
  set name [get_name $clock]
  delete_clock $clock
  set_output_delay -clock [string map {fwd_clk tx_clk} $name] 0 [get_ports $name]
  lappend forwarded $name [string map {fwd_clk tx_clk} $name]
}

# The resets get a clock here, so that the view has a check at each reset pin that the next
# level's own bounds can hold.
switch $level {
  port_engine { set resets {rst_core_n clk_core rst_tx_n tx_clk} }
  hasel_dsc {
    set resets {rst_core_n clk_core rst_pix_n clk_pix rst_apb_n pclk}
    foreach p {0 1 2 3} { lappend resets rst_tx${p}_n tx_clk$p }
  }
}
foreach {reset clock} $resets {
  set_input_delay -clock $clock 0 [get_ports $reset]
}

# Drops the delay and slew tables of one output transition from an arc: port, timing type,
# transition. Returns how many tables it dropped.
proc drop_liberty_tables {file unused} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set port ""
  set type ""
  set skip 0
  set dropped 0
  foreach line $lines {
    set text [string trim $line]
    if {$skip} {
      if {$text eq "\}"} { set skip 0 }
      continue
    }
    regexp {^pin\("?([^")]+)"?\)} $text -> port
    regexp {^timing_type : (\w+);} $text -> type
    if {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition)\(} $text -> table]} {
      set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {[list $port $type $transition] in $unused} {
        set skip 1
        incr dropped
        continue
      }
    }
    lappend kept $line
  }
  set out [open $file w]
  puts -nonewline $out [join $kept \n]
  close $out
  return $dropped
}

# The die's outline as rectangles in um: slabs between the outline's distinct y values, each cut by
# the outline's upright edges, and slabs with the same x intervals merged.
proc die_rects {block} {
  set points {}
  set corners [[$block getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend points [list [$point getX] [$point getY]]
  }
  set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
  set slabs {}
  for {set i 0} {$i + 1 < [llength $ys]} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set middle [expr {($y0 + $y1) / 2.0}]
    set xs {}
    for {set j 0} {$j < [llength $points]} {incr j} {
      lassign [lindex $points $j] xa ya
      lassign [lindex $points [expr {($j + 1) % [llength $points]}]] xb yb
      if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} { lappend xs $xa }
    }
    set xs [lsort -integer $xs]
    if {[llength $xs] % 2} { error "abstract: the die outline crosses y = $middle an odd number of times" }
    if {[llength $slabs] && [lindex $slabs end 2] eq $xs && [lindex $slabs end 1] == $y0} {
      lset slabs end 1 $y1
    } else {
      lappend slabs [list $y0 $y1 $xs]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab y0 y1 xs
    foreach {x0 x1} $xs {
      lappend rects [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [ord::dbu_to_microns $value]}]
    }
  }
  return $rects
}

# The stock abstract covers the bounding box on every layer of the kit. At the top, whose die is an
# L, that would close the notch (the chip's place for the display engine's output formatter) and
# M8 and M9 over the block, which it does not use. So the obstructions of layers above the top's
# routing layer (M7, flow/settings.tcl) are left out, and each obstruction that fills the bounding
# box becomes the die's outline.
proc fit_obstructions {file block top_layer} {
  set tech [ord::get_db_tech]
  set top_number [[$tech findLayer $top_layer] getNumber]
  set box [$block getDieArea]
  set full [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  set rects [die_rects $block]
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set in_obs 0
  set drop 0
  set reshaped 0
  set dropped {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} { set in_obs 1 }
    if {$in_obs && $text eq "END"} { set in_obs 0; set drop 0 }
    if {$in_obs && [regexp {^LAYER (\S+) ;} $text -> name]} {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || $layer eq ""} { error "abstract: obstruction on unknown layer $name" }
      set drop [expr {[$layer getNumber] > $top_number}]
      if {$drop} { lappend dropped $name; continue }
    }
    if {$in_obs && $drop} { continue }
    if {$in_obs && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x0 y0 x1 y1]} {
      set same 1
      foreach a [list $x0 $y0 $x1 $y1] b $full { if {abs($a - $b) > 0.0005} { set same 0 } }
      if {$same} {
        set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
        foreach rect $rects { lappend kept "${indent}RECT  [join $rect { }] ;" }
        incr reshaped
        continue
      }
    }
    lappend kept $line
  }
  set out [open $file w]
  puts -nonewline $out [join $kept \n]
  close $out
  puts "abstract: obstructions left out on [join $dropped {, }]; $reshaped fitted to the outline ([llength $rects] rectangles)"
  if {$reshaped == 0} { error "abstract: no obstruction filled the bounding box" }
}

if {[file extension $output] ne ".lib"} {
  write_abstract_lef -bloat_occupied_layers $output
  if {$level eq "hasel_dsc"} {
    fit_obstructions $output [ord::get_db_block] M7
  }
} else {
  # write_timing_model writes a rise and a fall table for every clock edge that reaches an
  # output, and fills one that no path produces with a value of its own. A forwarded clock
  # falls only after the rising edge and rises only after the falling one, and the filled
  # tables (-712 ps from the falling edge on run r5) set the next level's generated-clock
  # latency. They are found here by path search and left out of the view.
  set unused {}
  foreach {port clock} $forwarded {
    foreach edge {rise fall} {
      foreach transition {rise fall} {
        set paths [find_timing_paths -path_delay max -${edge}_from [get_clocks $clock] \
                     -${transition}_to [get_ports $port]]
        if {[llength $paths] == 0} {
          set type [dict get {rise rising_edge fall falling_edge} $edge]
          lappend unused [list $port $type $transition]
        }
      }
    }
  }

  write_timing_model -cell_name $level $output

  if {[llength $unused]} {
    set dropped [drop_liberty_tables $output $unused]
    if {$dropped != 2 * [llength $unused]} {
      error "abstract: $dropped tables found in $output for $unused, two each expected"
    }
    puts "abstract: left out tables without a path: $unused"
  }
}
