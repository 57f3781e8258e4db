# PHY output stages in the band under the partitions

set band_row 0.270
set band_site 0.054

proc band_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "band: no instance $name" }
  return $inst
}

# a port's pin flops, west to east, each as {flop pin_x}
set band_flop_lists [dict create]
proc band_flops {p} {
  global band_flop_lists
  if {[dict exists $band_flop_lists $p]} { return [dict get $band_flop_lists $p] }
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^u_band$p/g_pin\\\\?\\\[(\\d+)\\\\?\\\]\\.u_flop\$" [$inst getName] -> bit]} continue
    set port [expr {$bit < 16 ? "phy${p}_data\[$bit\]" : "phy${p}_ctrl\[[expr {$bit - 16}]\]"}]
    lappend flops [list $inst [band_pin_x $port]]
  }
  if {[llength $flops] != 18} { error "band: [llength $flops] pin flops in port $p, not 18" }
  set flops [lsort -real -index 1 $flops]
  dict set band_flop_lists $p $flops
  return $flops
}

proc band_pin_x {port} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Puts an instance centred at x (um) in the nearest free sites of the band's rows, one site clear
# of its neighbours, and fixes it. Rows count from the port buffers' row (0) and are tried in the
# order given at each distance.
set band_spans [dict create]
proc band_place {inst x rows reach} {
  global band_spans band_row band_site
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu $band_site]
  set base [[$block getCoreArea] yMin]
  set width [[$inst getMaster] getWidth]
  set ideal [expr {int(round(([ord::microns_to_dbu $x] - $width / 2.0) / $site)) * $site}]
  foreach row $rows {
    set bottom [expr {$base + $row * [ord::microns_to_dbu $band_row]}]
    if {[dict exists $band_spans $bottom]} continue
    set segments {}
    foreach db_row [$block getRows] {
      set box [$db_row getBBox]
      if {[$box yMin] == $bottom} { lappend segments [list [$box xMin] [$box xMax] [$db_row getOrient]] }
    }
    set taken {}
    set top [expr {$bottom + [ord::microns_to_dbu $band_row]}]
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$other getBBox]
      if {[$box yMin] < $top && [$box yMax] > $bottom} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    dict set band_spans $bottom [list $segments $taken]
  }
  for {set k 0} {$k <= $reach} {incr k} {
    set candidates [expr {$k ? [list [expr {$ideal - $k * $site}] [expr {$ideal + $k * $site}]] : [list $ideal]}]
    foreach row $rows {
      set bottom [expr {$base + $row * [ord::microns_to_dbu $band_row]}]
      lassign [dict get $band_spans $bottom] segments taken
      foreach x0 $candidates {
        set x1 [expr {$x0 + $width}]
        set orient ""
        foreach segment $segments {
          lassign $segment left right row_orient
          if {$left <= $x0 && $right >= $x1} { set orient $row_orient; break }
        }
        if {$orient eq ""} continue
        set free 1
        foreach span $taken {
          lassign $span left right
          if {$left < $x1 + $site && $right + $site > $x0} { set free 0; break }
        }
        if {!$free} continue
        $inst setOrient $orient
        $inst setLocation $x0 $bottom
        $inst setPlacementStatus FIRM
        lappend taken [list $x0 $x1]
        dict set band_spans $bottom [list $segments $taken]
        return $row
      }
    }
  }
  error "band: no room for [$inst getName] near x $x in rows $rows"
}

proc band_slvt {inst} {
  set master [[$inst getMaster] getName]
  set fast [[ord::get_db] findMaster [regsub {_R$} $master _SL]]
  if {$fast eq "NULL" || ![$inst swapMaster $fast]} { error "band: no SLVT twin of $master" }
}

# Floorplan of each port's stage. The band has four rows under a partition: the port buffers in
# the lowest, the flops in the next two, alternating, since a flop is wider than the pin pitch,
# and the forwarded clock's chain and the leaf in the fourth. Each flop's scan tap sits in the row
# above it. The partition's transmit chain runs on through the flops, west to east.
proc place_band_stages {} {
  set block [ord::get_db_block]
  for {set p 0} {$p < 4} {incr p} {
    set pin_net [[$block findBTerm tx_clk$p] getNet]

    # forwarded clock chain, west of its port buffer
    set fwd_x [band_pin_x fwd_clk$p]
    set delay [band_inst u_band$p/u_fwd_delay]
    set inverter [band_inst u_band$p/u_fwd_inv]
    band_slvt $delay
    band_slvt $inverter
    band_place $delay [expr {$fwd_x - 0.19}] 3 20
    band_place $inverter [expr {$fwd_x - 0.6}] 3 20

    # leaf beside the tx_clk pin, on the pin's net until the clock tree stage delays it
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] u_band$p/u_leaf]
    set leaf_net [odb::dbNet_create $block u_band$p/leaf_clock]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $pin_net
    [$leaf findITerm Y] connect $leaf_net
    band_place $leaf [band_pin_x tx_clk$p] 3 40
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $leaf_net

    # pin flops and their scan taps
    set previous [[[band_inst u_port$p] findITerm "scan_out\[22\]"] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block u_port${p}_scan_out_22_scan]
      [[band_inst u_port$p] findITerm "scan_out\[22\]"] connect $previous
    }
    set index 0
    foreach entry [band_flops $p] {
      lassign $entry flop x
      band_slvt $flop
      set row [band_place $flop $x [expr {1 + $index % 2}] 20]
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $leaf_net
      [$flop findITerm SI] connect $previous
      set previous [scan_tap $flop [[$flop findITerm QN] getNet]]
      band_place [band_inst "[$flop getName]_scan_tap"] $x [expr {$row + 1}] 40
      incr index
    }
    if {[llength [$pin_net getITerms]] != 2} {
      error "band: tx_clk$p drives [llength [$pin_net getITerms]] pins, not the partition and the leaf"
    }
    puts "band: port $p, 18 flops, forwarded clock chain and leaf placed, scan chain ends at [$previous getName]"
  }
}

# The place stage joins each block scan output of a transmit chain to its partition's pin, which
# skips the band. The output is moved to the end of the band's chain, and buffers that then drive
# nothing go.
proc join_band_scan {} {
  set block [ord::get_db_block]
  for {set p 0} {$p < 4} {incr p} {
    set port [$block findBTerm "scan_out\[[expr {23 * $p + 22}]\]"]
    set last [lindex [band_flops $p] end 0]
    set chain_end [[[band_inst "[$last getName]_scan_tap"] findITerm Y] getNet]
    set old [$port getNet]
    $port disconnect
    $port connect $chain_end
    set removed 0
    set net $old
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
    puts "band: scan_out\[[expr {23 * $p + 22}]\] moved to the end of port $p's band, $removed buffers removed"
    repeat_band_scan $p $port
  }
}

# The chain's end lies in the band, up to 600 um from its pin on the west edge, and the only rows
# on the way are the band's, the channels' and the spine's. Left to repair, the buffers on these
# nets were legalized up to 52 um off their places over the partitions, and on b4 scan_out[68]
# and [91] kept 1.37 ns of slew at SS through two ECO rounds. Each end gets repeaters on a planned
# path: in the band at the channel west of its partition, up that channel to the spine, west along
# the spine 100 um apart, and beside the pin. Port 0, which has no channel to its west,
# climbs at the core's west edge. The stage's legalization takes each to the nearest free site.
# They are not held: repair must be free to buffer ahead of them (RSZ-3006 on b5 when held).
set band_repeater BUFx12f_ASAP7_75t_R
proc repeat_band_scan {p port} {
  global band_repeater band_row
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $band_repeater]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set box [[band_inst u_port$p] getBBox]
  set band_y [expr {[ord::dbu_to_microns [$core yMin]] + 6 * $band_row}]
  set spine_y [expr {[ord::dbu_to_microns [$box yMax]] + (2 + 2 * $p) * $band_row}]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set edge_x [expr {$core_left + 3.0}]
  if {$p == 0} {
    set points [list [list $edge_x $band_y]]
  } else {
    set west_box [[band_inst u_port[expr {$p - 1}]] getBBox]
    set channel_x [ord::dbu_to_microns [expr {([$west_box xMax] + [$box xMin]) / 2}]]
    set points [list [list $channel_x $band_y] [list $channel_x $spine_y]]
    for {set x [expr {$channel_x - 100.0}]} {$x > $edge_x + 10.0} {set x [expr {$x - 100.0}]} {
      lappend points [list $x $spine_y]
    }
  }
  lappend points [list $edge_x $pin_y]
  set net [$port getNet]
  $port disconnect
  set index 0
  foreach point $points {
    lassign $point x y
    incr index
    set inst [odb::dbInst_create $block $master u_band$p/u_scan_repeater$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block u_band$p/scan_repeated$index]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  $port connect $net
  puts "band: [$port getName] through $index repeaters, [join [lmap point $points {format (%.0f,%.0f) {*}$point}] { }]"
}

# Each leaf gets a chain of clock buffers from its tx_clk pin that brings it to about 150 ps at SS,
# within the partition's own tx_clk insertion, so the skew over every sink stays as the
# partition's. The arrivals here carry the 5% late derate, so the target is 157.5 ps.
set band_leaf_target 157.5

proc delay_band_leaves {} {
  global band_leaf_target delay_buffer
  set block [ord::get_db_block]
  for {set p 0} {$p < 4} {incr p} {
    set leaf [band_inst u_band$p/u_leaf]
    set probe "[[lindex [band_flops $p] 0 0] getName]/CLK"
    set pin_net [[$block findBTerm tx_clk$p] getNet]
    if {[[$leaf findITerm A] getNet] ne $pin_net || [[[band_inst u_port$p] findITerm tx_clk] getNet] ne $pin_net} {
      error "band: the leaf or the partition of port $p is not on tx_clk$p"
    }
    set x [band_pin_x tx_clk$p]
    set chain {}
    set arrival [clock_arrival $probe]
    set before $arrival
    set step ""
    while {$arrival < $band_leaf_target - ($step eq "" ? 0 : $step / 2)} {
      set name u_band$p/u_leaf_delay[expr {[llength $chain] + 1}]
      set net [clock_buffer $name $delay_buffer $pin_net $x 0 u_band$p/leaf_delay[expr {[llength $chain] + 1}]]
      set inst [band_inst $name]
      band_place $inst $x {1 2 3} 60
      set input [expr {[llength $chain] ? [[lindex $chain end] findITerm A] : [$leaf findITerm A]}]
      set owner [$input getInst]
      set held [$owner isDoNotTouch]
      $owner setDoNotTouch 0
      $input disconnect
      $input connect $net
      $owner setDoNotTouch $held
      lappend chain $inst
      estimate_parasitics -placement
      set previous $arrival
      set arrival [clock_arrival $probe]
      set step [expr {$arrival - $previous}]
      if {[llength $chain] > 12} { error "band: port $p's leaf stays at $arrival ps after 12 buffers" }
    }
    foreach inst [concat $chain [list $leaf]] {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    puts [format "band: port %d leaf at %.1f ps (late, SS) with %d delay buffers, %.1f ps without" \
      $p $arrival [llength $chain] $before]
  }
}
