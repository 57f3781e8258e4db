# Clock tree procedures: memory clock pins, the output stage's select net, tree reports

# Disconnects every memory clock pin and returns {instance pin net} of each.
proc detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "port_engine"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
      lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  puts "clocks: [llength $detached] memory clock pins detached"
  return $detached
}

# Nets below a clock net, through buffers, that drive register clock pins, each with the
# location of its driver.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^BUF} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        set registers 1
      }
    }
    if {$registers && $driver ne ""} {
      lappend leaves [list $net {*}[$driver getLocation]]
    }
  }
  return $leaves
}

# Hangs each memory clock pin on the register tree's leaf whose buffer is nearest.
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set leaves [clock_leaves [$block findNet $net_name]]
    if {![llength $leaves]} { error "clocks: no register tree below $net_name for $inst_name/$pin" }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    puts [format "clocks: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}

# The select pins of the PHY output multiplexers are clock sinks that must see one arrival, and
# one that comes before any flop behind the tree changes. The tree builder would give them a
# tree of their own, so they are detached before it runs and put back on the clock's root net,
# which runs from the pin across the transmitter to all of them. A buffer of their own would
# serve only the instances of one module, because insert_buffer keeps to the hierarchy.
proc output_stage_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *outmux/u_sel_inv $name]} { lappend pins [$inst findITerm A] }
    if {[string match *outmux/u_mux $name]} { lappend pins [$inst findITerm A1] }
  }
  return $pins
}

proc detach_output_stage {} {
  set pins [output_stage_pins]
  if {[llength $pins] != 38} { error "clocks: expected 38 select pins of 19 multiplexers, found [llength $pins]" }
  foreach iterm $pins { $iterm disconnect }
  puts "clocks: [llength $pins] output stage select pins detached"
}

proc attach_output_stage {clock} {
  set root [[[ord::get_db_block] findBTerm $clock] getNet]
  set pins [output_stage_pins]
  foreach iterm $pins { $iterm connect $root }
  puts "clocks: [llength $pins] output stage select pins on [$root getName]"
}

# Skew, latency and the spread of the output stage's select arrivals, at each corner
proc report_clock_trees {file} {
  global corners
  set out [open $file w]
  close $out
  foreach corner $corners {
    set out [open $file a]
    puts $out "corner $corner"
    close $out
    report_clock_skew -scenes $corner -digits 1 >> $file
    report_clock_latency -scenes $corner -digits 1 >> $file
    if {[llength [get_cells -quiet u_port*]]} {
      # the partitions' flops count with their own insertion
      report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $file
      report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $file
    }
  }
  set pins [output_stage_pins]
  if {![llength $pins]} return
  set times {}
  foreach iterm $pins {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend times [get_property $pin arrival_max_rise]
  }
  set out [open $file a]
  puts $out [format "output stage select arrivals, latest rising tx_clk: %.4f to %.4f" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  close $out
}
