# PHY output stage: multiplexers at their pins, their select driver, no port buffers

# {port multiplexer-prefix} of every PHY pin (the database keeps the brackets of generate
# blocks escaped)
proc outstage_pins {} {
  set pins {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend pins [list "phy_data\[$bit\]" "u_stream/u_tx/u_outstage/g_pin\\\[$bit\\\].u_outmux"]
  }
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend pins [list "phy_ctrl\[$bit\]" "u_stream/u_tx/u_outstage/g_pin\\\[[expr {16 + $bit}]\\\].u_outmux"]
  }
  lappend pins [list fwd_clk u_stream/u_tx/u_outstage/u_fwd_outmux]
  return $pins
}

proc outstage_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "outstage: no instance $name" }
  return $inst
}

# The select gates' tx_clk pins, 38 of them
proc outstage_select_pins {} {
  set pins {}
  foreach entry [outstage_pins] {
    set prefix [lindex $entry 1]
    lappend pins [[outstage_inst $prefix/u_select_high] findITerm A]
    lappend pins [[outstage_inst $prefix/u_select_low] findITerm A]
  }
  return $pins
}

# Puts an instance at x (um, left edge) in the row at y, or on the nearest free sites of that
# row, and fixes it.
proc outstage_place {inst x y} {
  set block [ord::get_db_block]
  set site 0.054
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set base [expr {round($x / $site)}]
  set steps {0}
  for {set step 1} {$step <= 30} {incr step} { lappend steps -$step $step }
  foreach step $steps {
    set left [expr {($base + $step) * $site}]
    set x0 [ord::microns_to_dbu $left]
    set y0 [ord::microns_to_dbu $y]
    set x1 [ord::microns_to_dbu [expr {$left + $width}]]
    set y1 [ord::microns_to_dbu [expr {$y + $height}]]
    set free 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] == $y0} {
        set free 1
        set orient [$row getOrient]
        break
      }
    }
    if {!$free} continue
    # one site clear on either side, the placer's padding
    set pad [ord::microns_to_dbu $site]
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$other getBBox]
      if {[$box xMin] < $x1 + $pad && [$box xMax] + $pad > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set free 0
        break
      }
    }
    if {$free} {
      $inst setOrient $orient
      $inst setLocation $x0 $y0
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "outstage: no room for [$inst getName] near x $x"
}

# Each pin's multiplexer sits in the first row above its pin and its two select gates in the
# second and third, so every pin has the same short output wire and the same select wiring, and
# the placer's one-site padding holds between them. One buffer in the fourth row, in the middle of
# the stage, drives all 38 select gates from tx_clk, and the paths of data and forwarded clock
# share everything up to its output.
proc place_output_stage {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row0 [ord::dbu_to_microns [$core yMin]]
  set row_height 0.270
  set xs {}
  foreach entry [outstage_pins] {
    lassign $entry port prefix
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend xs $x
    set mux [outstage_inst $prefix/u_mux]
    set high [outstage_inst $prefix/u_select_high]
    set low [outstage_inst $prefix/u_select_low]
    set mux_width [ord::dbu_to_microns [[$mux getMaster] getWidth]]
    set high_width [ord::dbu_to_microns [[$high getMaster] getWidth]]
    set low_width [ord::dbu_to_microns [[$low getMaster] getWidth]]
    outstage_place $mux [expr {$x - $mux_width / 2}] $row0
    outstage_place $high [expr {$x - $high_width / 2}] [expr {$row0 + $row_height}]
    outstage_place $low [expr {$x - $low_width / 2}] [expr {$row0 + 2 * $row_height}]
  }

  # select driver
  set clock_net [[$block findBTerm tx_clk] getNet]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] u_phy_select]
  set select [odb::dbNet_create $block phy_select]
  [$driver findITerm A] connect $clock_net
  [$driver findITerm Y] connect $select
  foreach iterm [outstage_select_pins] {
    $iterm disconnect
    $iterm connect $select
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set driver_width [ord::dbu_to_microns [[$driver getMaster] getWidth]]
  outstage_place $driver [expr {$middle - $driver_width / 2}] [expr {$row0 + 3 * $row_height}]
  puts "outstage: 19 multiplexers at their pins, select driver [$driver getName] at [format %.2f $middle] um"
}

# Repair must leave the stage as placed. Its cells are marked once the grid has connected their
# supplies, which a dont_touch instance would refuse.
proc protect_output_stage {} {
  set block [ord::get_db_block]
  set driver [outstage_inst u_phy_select]
  $driver setDoNotTouch 1
  [[$driver findITerm Y] getNet] setDoNotTouch 1
  foreach entry [outstage_pins] {
    set prefix [lindex $entry 1]
    foreach name {u_mux u_select_high u_select_low} {
      set inst [outstage_inst $prefix/$name]
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

# buffer_ports puts a buffer on every output, which would add its own delay to each pin's
# path. The PHY outputs lose theirs, so each multiplexer drives its pin.
proc unbuffer_output_stage {} {
  set block [ord::get_db_block]
  set removed 0
  foreach entry [outstage_pins] {
    lassign $entry port prefix
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set mux [outstage_inst $prefix/u_mux]
    set mux_net [[$mux findITerm Y] getNet]
    if {$net eq $mux_net} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
      error "outstage: $port is driven by [llength $drivers] cells and not by its multiplexer alone"
    }
    set buffer [lindex $drivers 0]
    if {![string match BUF* [[$buffer getMaster] getName]] || [[$buffer findITerm A] getNet] ne $mux_net} {
      error "outstage: $port is driven by [$buffer getName], not by a buffer on its multiplexer"
    }
    $bterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $bterm connect $mux_net
    incr removed
  }
  puts "outstage: $removed port buffers removed"
}

# Every PHY pin is driven by its own multiplexer, placed at the pin.
proc check_output_stage {} {
  set block [ord::get_db_block]
  foreach entry [outstage_pins] {
    lassign $entry port prefix
    set mux [outstage_inst $prefix/u_mux]
    if {[[$block findBTerm $port] getNet] ne [[$mux findITerm Y] getNet]} {
      error "outstage: $port is not driven by its multiplexer"
    }
    if {[llength [[[$mux findITerm Y] getNet] getITerms]] != 1} {
      error "outstage: the output of $prefix drives more than its pin"
    }
  }
}
