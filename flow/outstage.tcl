# PHY output stage: port buffers and multiplexers at their pins, select and enable drivers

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

# Each pin's port buffer sits in the first row above its pin, its multiplexer in the second and
# its two select gates in the third and fourth, so every pin has the same short wiring and the
# placer's one-site padding holds between them. One buffer in the fifth row, in the middle of the
# stage, drives all 38 select gates from tx_clk, so the paths of data and forwarded clock share
# everything up to its output. A second one beside it drives the gates' enable pins.
proc place_output_stage {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row0 [ord::dbu_to_microns [$core yMin]]
  set row_height 0.270
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set xs {}
  foreach entry [outstage_pins] {
    lassign $entry port prefix
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend xs $x

    # port buffer between the multiplexer and its pin
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "u_outbuf_[outstage_port_name $port]"]
    set mux_net [odb::dbNet_create $block "[$port_net getName]_mux"]
    set mux [outstage_inst $prefix/u_mux]
    [$mux findITerm Y] disconnect
    [$mux findITerm Y] connect $mux_net
    [$buffer findITerm A] connect $mux_net
    [$buffer findITerm Y] connect $port_net

    set high [outstage_inst $prefix/u_select_high]
    set low [outstage_inst $prefix/u_select_low]
    set row 0
    foreach inst [list $buffer $mux $high $low] {
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      outstage_place $inst [expr {$x - $width / 2}] [expr {$row0 + $row * $row_height}]
      incr row
    }
  }
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]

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
  set driver_width [ord::dbu_to_microns [[$driver getMaster] getWidth]]
  outstage_place $driver [expr {$middle - $driver_width / 2}] [expr {$row0 + 4 * $row_height}]

  # enable driver, since the test-mode inverter alone left the far gates' slews at the limit
  set enable_pins [outstage_enable_pins]
  set enable_source [[lindex $enable_pins 0] getNet]
  foreach iterm $enable_pins {
    if {[$iterm getNet] ne $enable_source} {
      error "outstage: the select gates' enable pins are not on one net"
    }
  }
  set enable_driver [odb::dbInst_create $block $buffer_master u_phy_enable]
  set enable [odb::dbNet_create $block phy_enable]
  [$enable_driver findITerm A] connect $enable_source
  [$enable_driver findITerm Y] connect $enable
  foreach iterm $enable_pins {
    $iterm disconnect
    $iterm connect $enable
  }
  outstage_place $enable_driver [expr {$middle + $driver_width + 0.216}] [expr {$row0 + 4 * $row_height}]
  puts "outstage: 19 port buffers and multiplexers at their pins, select driver [$driver getName] at [format %.2f $middle] um, enable driver on [llength $enable_pins] pins"
}

# port name as an instance suffix: phy_data[3] gives phy_data_3
proc outstage_port_name {port} {
  return [string map {[ _ ] {}} $port]
}

# The enable pins of the data pins' select gates; the forwarded clock's gates are held enabled
# by a tie cell and stay on it.
proc outstage_enable_pins {} {
  set pins {}
  foreach entry [lrange [outstage_pins] 0 end-1] {
    set prefix [lindex $entry 1]
    lappend pins [[outstage_inst $prefix/u_select_high] findITerm B]
    lappend pins [[outstage_inst $prefix/u_select_low] findITerm B]
  }
  return $pins
}

# Repair must leave the stage as placed. Its cells are marked once the grid has connected their
# supplies, which a dont_touch instance would refuse.
proc protect_output_stage {} {
  set block [ord::get_db_block]
  foreach name {u_phy_select u_phy_enable} {
    set driver [outstage_inst $name]
    $driver setDoNotTouch 1
    [[$driver findITerm Y] getNet] setDoNotTouch 1
  }
  foreach entry [outstage_pins] {
    lassign $entry port prefix
    set names [list $prefix/u_mux $prefix/u_select_high $prefix/u_select_low "u_outbuf_[outstage_port_name $port]"]
    foreach name $names {
      set inst [outstage_inst $name]
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

# Every PHY pin is driven by its own port buffer, placed at the pin, and that buffer by its
# multiplexer alone.
proc check_output_stage {} {
  set block [ord::get_db_block]
  foreach entry [outstage_pins] {
    lassign $entry port prefix
    set buffer [outstage_inst "u_outbuf_[outstage_port_name $port]"]
    set mux [outstage_inst $prefix/u_mux]
    set port_net [[$block findBTerm $port] getNet]
    set mux_net [[$mux findITerm Y] getNet]
    if {$port_net ne [[$buffer findITerm Y] getNet] || [llength [$port_net getITerms]] != 1} {
      error "outstage: $port is not driven by its port buffer alone"
    }
    if {$mux_net ne [[$buffer findITerm A] getNet] || [llength [$mux_net getITerms]] != 2} {
      error "outstage: the output of $prefix drives more than its port buffer"
    }
  }
}
