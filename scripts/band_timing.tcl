# Timing of the band's output stages on a placed top with its trees, on estimated wires, one corner
# a session, with the partitions by their views as sign-off times them: the PHY window of each
# port, the leaves' insertion against the partition's tx_clk sinks, the paths from the partition's
# pins into the band's flops, and the transmit scan chains through the band.
# Environment: CORNER, STAGE_IN (the clock tree stage's database), RUN_DIR, PARTITION_VIEWS, and
# CHAIN to time the forwarded clock's inverter and delay cell as other cells (default as built).

set corners [list $::env(CORNER)]
source flow/open.tcl
source flow/checks.tcl
source flow/settings.tcl
source flow/hasel_dsc/band.tcl

set block [ord::get_db_block]
set chain_cells "as built"
if {[info exists ::env(CHAIN)] && $::env(CHAIN) ne ""} {
  set chain_cells $::env(CHAIN)
  for {set p 0} {$p < 4} {incr p} {
    foreach name [list u_band$p/u_fwd_inv u_band$p/u_fwd_delay] cell $chain_cells {
      set inst [band_inst $name]
      $inst setDoNotTouch 0
      if {![$inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]]} { error "band timing: no $cell for $name" }
      $inst setDoNotTouch 1
    }
  }
}
set ::clock_tree_built 1
read_sdc_strict constraints/hasel_dsc.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc worst {check pins} {
  set path [lindex [find_timing_paths -path_delay $check -to $pins] 0]
  if {$path eq ""} { error "band timing: no $check path to [get_full_name [lindex $pins 0]]" }
  return [get_property $path slack]
}

# the partition's own tx_clk insertion from its view: earliest and latest sink
proc view_insertion {} {
  set file [open $::env(PARTITION_VIEWS)/port_engine_$::env(CORNER).lib]
  set in_pin 0
  set kind ""
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> name]} { set in_pin [expr {$name eq "tx_clk"}] }
    if {!$in_pin} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> kind
    if {[string match *cell_fall* $line]} { set kind "" }
    if {$kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value] && ![dict exists $found $kind]} {
      dict set found $kind $value
    }
  }
  close $file
  if {![dict exists $found min] || ![dict exists $found max]} { error "band timing: no tx_clk insertion in the view" }
  return [list [dict get $found min] [dict get $found max]]
}

# stage checks: cells, flavours and holds as the flow left them
set problems {}
for {set p 0} {$p < 4} {incr p} {
  foreach entry [band_flops $p] {
    set flop [lindex $entry 0]
    if {[[$flop getMaster] getName] ne "SDFHx1_ASAP7_75t_SL"} { lappend problems "[$flop getName] is [[$flop getMaster] getName]" }
    set loads {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[$iterm getInst] ne $flop} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] != 2 || ![[[$flop findITerm QN] getNet] isDoNotTouch]} { lappend problems "[$flop getName] drives $loads" }
  }
  foreach name [list u_band$p/u_fwd_inv u_band$p/u_fwd_delay u_band$p/u_leaf] {
    if {![[band_inst $name] isDoNotTouch]} { lappend problems "$name is not held" }
  }
}
puts "band timing: stage checks, [llength $problems] problems"
foreach problem $problems { puts "  $problem" }

lassign [view_insertion] view_min view_max
set summary {}
for {set p 0} {$p < 4} {incr p} {
  set pins [get_ports "phy${p}_data\[*\] phy${p}_ctrl\[*\]"]
  puts "== port $p, PHY window"
  report_checks -path_delay max -to $pins -format full_clock_expanded -digits 1
  report_checks -path_delay min -to $pins -format full_clock_expanded -digits 1
  set setup [worst max $pins]
  set hold [worst min $pins]

  # leaf against the partition's sinks
  set clocks {}
  foreach entry [band_flops $p] {
    lappend clocks [get_pins "[[lindex $entry 0] getName]/CLK"]
  }
  set leaf_late [tcl::mathfunc::max {*}[lmap pin $clocks { get_property $pin arrival_max_rise }]]
  set leaf_early [tcl::mathfunc::min {*}[lmap pin $clocks { get_property $pin arrival_min_rise }]]
  set partition_pin [get_pins u_port$p/tx_clk]
  set sinks_early [expr {[get_property $partition_pin arrival_min_rise] + $view_min}]
  set sinks_late [expr {[get_property $partition_pin arrival_max_rise] + $view_max}]
  set skew [expr {max($sinks_late, $leaf_late) - min($sinks_early, $leaf_early)}]

  # partition pins into the band's flops
  set inputs [lmap entry [band_flops $p] { get_pins "[[lindex $entry 0] getName]/D" }]
  puts "== port $p, partition pins into the band's flops"
  report_checks -path_delay max -to $inputs -format end -digits 1
  report_checks -path_delay min -to $inputs -format end -digits 1
  report_checks -path_delay min -to $inputs -format full_clock_expanded -digits 1
  set input_setup [worst max $inputs]
  set input_hold [worst min $inputs]

  lappend summary [format "band timing: %s, chain %s, port %d: window setup %.1f ps, hold %.1f ps; leaf %.1f to %.1f ps, partition sinks %.1f to %.1f ps, tx_clk spread %.1f ps; partition pins to flops setup %.1f ps, hold %.1f ps" \
    $::env(CORNER) $chain_cells $p $setup $hold $leaf_early $leaf_late $sinks_early $sinks_late $skew $input_setup $input_hold]
}

# transmit scan chains: from the partition's scan output through the band to the block's
for {set p 0} {$p < 4} {incr p} {
  set chain [expr {23 * $p + 22}]
  set net [[[band_inst u_port$p] findITerm "scan_out\[22\]"] getNet]
  set length 0
  set reached 0
  while {1} {
    set next ""
    set nets [list $net]
    for {set hop 0} {$hop < [llength $nets] && $hop < 64} {incr hop} {
      set current [lindex $nets $hop]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} { set reached 1 }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { set next $inst; break }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] &&
            ![string match u_outbuf_* [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
      if {$next ne ""} break
    }
    if {$next eq "" || $length > 100} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend summary [format "band timing: %s, chain %d: %d band flops after the partition's scan_out\[22\], scan_out\[%d\] %s" \
    $::env(CORNER) $chain $length $chain [expr {$reached ? "reached" : "NOT reached"}]]
}

# The leaves' arrival without derates
unset_timing_derate
for {set p 0} {$p < 4} {incr p} {
  set pin [get_pins "[[lindex [band_flops $p] 0 0] getName]/CLK"]
  lappend summary [format "band timing: %s, port %d: leaf at %.1f ps nominal" $::env(CORNER) $p [get_property $pin arrival_max_rise]]
}
foreach line $summary { puts $line }
