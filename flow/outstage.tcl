# PHY output stage: flops, forwarded-clock chain and port buffers at their pins

set ::outstage_prefix u_stream/u_tx/u_outstage

# PHY data and control ports in bit order of the stage's word
proc outstage_ports {} {
  set ports {}
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "phy_data\[$bit\]"
  }
  lappend ports {phy_ctrl[0]} {phy_ctrl[1]}
  return $ports
}

proc outstage_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "outstage: no instance $name" }
  return $inst
}

# the stage's flops in bit order, data then control
proc outstage_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first $::outstage_prefix/g_pin $name] != 0} continue
    if {![regexp {g_pin\\?\[(\d+)\\?\]\.u_flop$} $name -> bit]} continue
    lappend flops [list $bit $inst]
  }
  if {[llength $flops] != 18} { error "outstage: [llength $flops] pin flops found, not 18" }
  set ordered {}
  foreach entry [lsort -integer -index 0 $flops] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# the forwarded clock's inverter chain, from tx_clk to the pin
proc outstage_chain {} {
  set chain {}
  for {set step 0} {$step < 5} {incr step} {
    lappend chain [outstage_inst $::outstage_prefix/u_fwd_inv$step]
  }
  return $chain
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

# An SLVT twin for a cell of the stage, whose delay is then shorter and so varies less
proc outstage_fast {inst} {
  set master [[$inst getMaster] getName]
  set fast [[ord::get_db] findMaster [regsub {_R$} $master _SL]]
  if {$fast eq "NULL" || ![$inst swapMaster $fast]} { error "outstage: no SLVT twin of $master" }
}

# Each pin's port buffer sits in the first row above its pin and its flop in the second or third
# row, alternating, since a flop is wider than the pin pitch. The forwarded clock's chain runs in
# the fourth and fifth rows above its pin. Flops, chain and buffers are SLVT.
proc place_output_stage {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row0 [ord::dbu_to_microns [$core yMin]]
  set row_height 0.270
  set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]

  set ports [concat [outstage_ports] fwd_clk]
  set drivers [concat [outstage_flops] [lindex [outstage_chain] end]]
  set index 0
  foreach port $ports driver $drivers {
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]

    # port buffer between the driver and its pin
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "u_outbuf_[outstage_port_name $port]"]
    set driver_net [odb::dbNet_create $block "[$port_net getName]_stage"]
    set output [expr {[[$driver getMaster] isSequential] ? "QN" : "Y"}]
    [$driver findITerm $output] disconnect
    [$driver findITerm $output] connect $driver_net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $port_net
    set width [ord::dbu_to_microns [$buffer_master getWidth]]
    outstage_place $buffer [expr {$x - $width / 2}] $row0

    if {[[$driver getMaster] isSequential]} {
      outstage_fast $driver
      set width [ord::dbu_to_microns [[$driver getMaster] getWidth]]
      outstage_place $driver [expr {$x - $width / 2}] [expr {$row0 + (1 + $index % 2) * $row_height}]
    } else {
      set left $x
      set row 3
      foreach inverter [lreverse [outstage_chain]] {
        outstage_fast $inverter
        set width [ord::dbu_to_microns [[$inverter getMaster] getWidth]]
        if {$left - $width < $x - 1.5} {
          set left $x
          incr row
        }
        set left [expr {$left - $width - 0.054}]
        outstage_place $inverter $left [expr {$row0 + $row * $row_height}]
      }
    }
    incr index
  }
  puts "outstage: 18 flops, the forwarded clock's chain and 19 port buffers at their pins"
}

# port name as an instance suffix: phy_data[3] gives phy_data_3
proc outstage_port_name {port} {
  return [string map {[ _ ] {}} $port]
}

# Repair must leave the stage as placed. Its cells are marked once the grid has connected their
# supplies, which a dont_touch instance would refuse. The flops are marked once the scan chains
# are stitched, and their inputs stay free for hold repair.
proc protect_output_stage {} {
  set block [ord::get_db_block]
  foreach inst [outstage_chain] {
    $inst setDoNotTouch 1
  }
  foreach port [concat [outstage_ports] fwd_clk] {
    set buffer [outstage_inst "u_outbuf_[outstage_port_name $port]"]
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
  foreach inverter [lrange [outstage_chain] 0 end-1] {
    [[$inverter findITerm Y] getNet] setDoNotTouch 1
  }
}

proc protect_output_flops {} {
  foreach flop [outstage_flops] {
    $flop setDoNotTouch 1
  }
}

# Every PHY pin is driven by its own port buffer, placed at the pin, and that buffer by its flop or
# by the end of the forwarded clock's chain. A flop's output also feeds its scan tap buffer.
proc check_output_stage {} {
  set block [ord::get_db_block]
  set drivers [concat [outstage_flops] [lindex [outstage_chain] end]]
  foreach port [concat [outstage_ports] fwd_clk] driver $drivers {
    set buffer [outstage_inst "u_outbuf_[outstage_port_name $port]"]
    set port_net [[$block findBTerm $port] getNet]
    set output [expr {[[$driver getMaster] isSequential] ? "QN" : "Y"}]
    set driver_net [[$driver findITerm $output] getNet]
    if {$port_net ne [[$buffer findITerm Y] getNet] || [llength [$port_net getITerms]] != 1} {
      error "outstage: $port is not driven by its port buffer alone"
    }
    set loads {}
    foreach iterm [$driver_net getITerms] {
      if {[$iterm getInst] ne $driver} { lappend loads [[$iterm getInst] getName] }
    }
    set expected [list [$buffer getName]]
    if {[[$driver getMaster] isSequential]} { lappend expected "[$driver getName]_scan_tap" }
    if {$driver_net ne [[$buffer findITerm A] getNet] || [lsort $loads] ne [lsort $expected]} {
      error "outstage: the driver of $port drives $loads"
    }
  }
}
