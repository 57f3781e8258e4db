# Clock tree procedures: memory clock pins, the output stage's select driver, tree reports

source flow/outstage.tcl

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

# Hangs each memory clock pin on the register tree beside the leaf whose buffer is nearest: a
# copy of that buffer, fed from the leaf buffer's own input, drives the pin alone. The pin then
# sees the leaf's arrival, and the leaf keeps its slew (on r3 a rate buffer's read clock pin
# on a leaf slowed that leaf's flops to 174 ps of clock slew at TT).
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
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
    set driver ""
    foreach leaf_iterm [$best getITerms] {
      if {[$leaf_iterm isOutputSignal]} { set driver [$leaf_iterm getInst] }
    }
    set master [$driver getMaster]
    if {![string match BUF* [$master getName]]} {
      $iterm connect $best
      puts [format "clocks: %s/%s on %s, %.1f um from its gate" $inst_name $pin [$best getName] [ord::dbu_to_microns $best_distance]]
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lassign [$driver getLocation] driver_x driver_y
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "clocks: %s/%s on %s, beside %s, %.1f um from it" $inst_name $pin [$buffer getName] [$driver getName] [ord::dbu_to_microns $best_distance]]
  }
}

# The PHY output stage's flops and the forwarded clock's inverter chain hang on one leaf of the
# tx_clk tree, so the window check credits the tree to both. The tree builder knows only the
# flops, so the chain is detached before it runs and joined to the flops' leaf afterwards, with
# any flop that the builder put on another leaf.
# The flops are dont_touch for repair, which would stop the tree builder (ODB-0370), so they
# are freed for it and marked again afterwards.
proc detach_output_stage {} {
  set first [lindex [outstage_chain] 0]
  $first setDoNotTouch 0
  [$first findITerm A] disconnect
  $first setDoNotTouch 1
  foreach flop [outstage_flops] {
    $flop setDoNotTouch 0
  }
  puts "clocks: forwarded clock chain detached"
}

proc attach_output_stage {clock} {
  set counts {}
  foreach flop [outstage_flops] {
    dict incr counts [[$flop findITerm CLK] getNet]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set moved 0
  foreach flop [outstage_flops] {
    set pin [$flop findITerm CLK]
    if {[$pin getNet] ne $leaf} {
      $pin disconnect
      $pin connect $leaf
      incr moved
    }
    $flop setDoNotTouch 1
  }
  set first [lindex [outstage_chain] 0]
  $first setDoNotTouch 0
  [$first findITerm A] connect $leaf
  $first setDoNotTouch 1
  puts "clocks: forwarded clock chain on the output flops' leaf [$leaf getName], $moved of 18 flops moved to it"
}

# Skew, latency and the output stage's clock arrivals, at each corner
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
  if {[[ord::get_db_block] findInst u_stream/u_tx/u_outstage/u_fwd_inv0] eq "NULL"} return
  set times {}
  foreach flop [outstage_flops] {
    lappend times [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  }
  set chain [get_property [get_pins [[lindex [outstage_chain] 0] getName]/A] arrival_max_rise]
  set out [open $file a]
  puts $out [format "output stage clock arrivals, latest rising tx_clk: flops %.4f to %.4f, chain %.4f" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $chain]
  close $out
}
