# hasel_dsc floorplan: an L-shaped die around the display engine's notch

source flow/open.tcl
source flow/scan.tcl
source flow/pins.tcl
set ::flow_test_inputs_free 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
scan_replace scan_en

proc snap {value grid} { return [expr {round($value / $grid) * $grid}] }
set row 0.270
set site 0.054

# outline from the partition
# Partitions sit on a 0.432 um grid, a multiple of both the site and the M5 pitch, as place_macro
# snaps them to tracks.
# Four partitions sit in a row along the south edge with channels between them. Above them a
# spine carries the line-buffer buses and the FIFOs of ports 2 and 3, and the west leg holds
# the line buffers, the FIFOs of ports 0 and 1 and the register file. The notch takes the rest.
set partition [$db findMaster port_engine]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]
set line_buffer [$db findMaster fakeram_256x128]
set line_buffer_width [ord::dbu_to_microns [$line_buffer getWidth]]
set line_buffer_height [ord::dbu_to_microns [$line_buffer getHeight]]
set fifo [$db findMaster fakeregfile_64x64]
set fifo_width [ord::dbu_to_microns [$fifo getWidth]]
set fifo_height [ord::dbu_to_microns [$fifo getHeight]]

set margin 2.16
set phy_band 2.16
set channel 10.8
set spine 40.5
set pair_channel 12.0
set pair_gap 3.0
set control_strip 20.0
set fifo_strip [expr {$fifo_width + 10.0}]

set leg_width [snap [expr {$control_strip + 4 * (2 * $line_buffer_width + $pair_channel) + 3 * $pair_gap + $fifo_strip}] $site]
set leg_height [snap [expr {$line_buffer_height + 16.0}] $row]
set partition_x {}
for {set p 0} {$p < 4} {incr p} {
  lappend partition_x [snap [expr {$margin + $p * ($partition_width + $channel)}] 0.432]
}
set die_width [expr {ceil(([lindex $partition_x 3] + $partition_width + $margin) / $site) * $site}]
set die_height [snap [expr {$phy_band + $partition_height + $spine + $leg_height + 2 * $margin}] $row]
set notch_x [expr {$leg_width + $margin}]
set notch_y [expr {$die_height - $leg_height - $margin}]
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, notch [format %.2f [expr {$die_width - $notch_x}]] x [format %.2f [expr {$die_height - $notch_y}]] um"

set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_right [expr {$die_width - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core_top [expr {$die_height - $margin}]
set core [list $margin $margin $core_right $margin $core_right $core_notch_y $core_notch_x $core_notch_y \
  $core_notch_x $core_top $margin $core_top]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core
source $platform/openRoad/make_tracks.tcl

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "floorplan: no instance $name" }
  return $inst
}

# partitions in R0 along the south edge, ports 0 to 3 from west to east
# They stand on a band of eight rows that holds the PHY port buffers. The band is 2.16 um, the
# smallest height on both the row and the partitions' 0.432 um grid.
set partition_y [expr {$margin + $phy_band}]
for {set p 0} {$p < 4} {incr p} {
  place_macro -macro_name u_port$p -location [list [lindex $partition_x $p] $partition_y] -orientation R0
}
set spine_y [expr {$partition_y + $partition_height}]

# line buffers in the west leg, one row of pairs facing a shared channel
# A buffer's pins are on its west edge, so the west one of each pair is mirrored. The pairs of
# ports 2 and 3 sit nearest the notch, as their buses run furthest east.
set leg_y [snap [expr {$spine_y + $spine + ($leg_height - $line_buffer_height) / 2}] $row]
set x [expr {$margin + $control_strip}]
for {set p 0} {$p < 4} {incr p} {
  place_macro -macro_name u_lb$p/u_mem_a/u_macro -location [list [snap $x $site] $leg_y] -orientation MY
  set x [expr {$x + $line_buffer_width + $pair_channel}]
  place_macro -macro_name u_lb$p/u_mem_b/u_macro -location [list [snap $x $site] $leg_y] -orientation R0
  set x [expr {$x + $line_buffer_width + $pair_gap}]
}

# input FIFOs: ports 0 and 1 against the notch's west edge, ports 2 and 3 under its south edge,
# each beside its pixel pins
set fifo_x [snap [expr {$core_notch_x - $fifo_width}] $site]
place_macro -macro_name u_fifo1/u_mem/u_macro -location [list $fifo_x [snap [expr {$core_top - $fifo_height - 2.0}] $row]] -orientation R0
place_macro -macro_name u_fifo0/u_mem/u_macro -location [list $fifo_x [snap [expr {$core_top - 2 * $fifo_height - 6.0}] $row]] -orientation R0
foreach p {2 3} {
  set x [snap [expr {[lindex $partition_x $p] + $partition_width / 2}] $site]
  place_macro -macro_name u_fifo$p/u_mem/u_macro -location [list $x [snap [expr {$core_notch_y - $fifo_height}] $row]] -orientation R0
}

# keep-outs around the memories; the partitions abut their channels
set halo [ord::microns_to_dbu 1.08]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "port_engine"} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# The register file, parameter broadcast and chunk scheduler are left to the pull of the APB
# pins on the west edge. An inclusive region for them made global placement diverge (GPL-0305).

# PHY pins below each partition, in the partition's own order
set partition_pins {}
foreach mterm [$partition getMTerms] {
  set name [$mterm getName]
  if {![regexp {^(phy_data|phy_ctrl|fwd_clk|tx_clk|rst_tx_n)} $name]} continue
  set box [$mterm getBBox]
  lappend partition_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
}
for {set p 0} {$p < 4} {incr p} {
  foreach entry $partition_pins {
    lassign $entry name offset
    set top_name [string map [list phy_data phy${p}_data phy_ctrl phy${p}_ctrl fwd_clk fwd_clk$p tx_clk tx_clk$p rst_tx_n rst_tx${p}_n] $name]
    set x [expr {[lindex $partition_x $p] + [ord::dbu_to_microns $offset]}]
    place_pin -pin_name $top_name -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

# west edge: scan, then the APB clock and reset and APB, from south to north, beside the spine
# and the west leg only
# Beside partition 0 a pin's net can only run up the 2.16 um gap or over the partition, and its
# buffers land in the band under it. APB pins there pulled read-data flops over the partition in
# global placement, and legalizing dropped them into the band: pclk's tree then ran 135 um down
# and back, and b3's global route met hold misses down to -656 ps. Scan pins there (b4) left
# scan inputs with up to 657 ps of slew at SS through two ECO rounds.
set west [ports_in_order {scan_in[*] scan_out[*] test_mode scan_en pclk rst_apb_n apb_paddr[*]
  apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}]
set west_from [expr {$spine_y + 2.16}]
place_pin_row $west M4 west $west_from $core_top

# The core clock enters on the south edge, in the middle of the channel between partitions 1
# and 2, below the trunk's centre. From the west edge the trunk's longest path was 594 um
# (east to the centre, back to partition 0) and took 336 to 349 ps to the partitions' pins (t9
# with r9, flat at SS), over the plan's 250 ps share; from here it is 423 um.
set m5_pitch [expr {[[[ord::get_db_tech] findLayer M5] getPitch] / 1000.0}]
set clock_x [expr {[lindex $partition_x 1] + $partition_width + $channel / 2}]
place_pin -pin_name clk_core -layer M5 -location [list [expr {round($clock_x / $m5_pitch) * $m5_pitch}] 0] -force_to_die_boundary
set m4_pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / 1000.0}]
set west_step [expr {($core_top - $west_from) / double([llength $west])}]

# The core reset enters between the partitions' north edge and the trunk, at a midway place of
# its own, because its loads are the partitions' north-edge pins and the synchronizers in the leg.
# At the row's south end it ran up the 2.16 um gap between the die's edge and port 0 on M3, and
# two of its pins stayed at 360 and 340 ps of slew at SS through two ECO rounds (t7d).
set reset_y [expr {$west_from + round(($spine_y + 4.0 - $west_from) / $west_step) * $west_step}]
place_pin -pin_name rst_core_n -layer M4 -location [list 0 [expr {round($reset_y / $m4_pitch) * $m4_pitch}]] -force_to_die_boundary

# pixel streams on the notch's inner edges: ports 0 and 1 on its west edge, 2 and 3 on its
# south edge, and the pixel clock at its corner
# A pin centred on the notch's edge lies half outside the die, where the router sees only
# obstruction (r3: four markers at each of the 258 notch pins). A pin whose outer side meets the
# edge still breaks the spacing to that obstruction with its access vias (t5b: 954 markers), so
# each pin is moved inward until its outer side lies a clearance inside the edge.
set notch_clearance 0.2
# A south-edge pin's outer side is then lowered onto the 0.192 um grid that the M4 and M6 tracks
# share, at the phase on which t6 routed. On t7 the band under the partitions moved the notch up by
# 2.16 um, off that phase, and the router left every pin on the notch's south edge unconnected
# (DRT-0206).
set south_pin_grid 192
set south_pin_phase 40
proc place_notch_row {ports layer edge position from to} {
  global notch_clearance south_pin_grid south_pin_phase
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set step [expr {($to - $from) / double([llength $ports])}]
  set along [expr {$from + $step / 2}]
  set edge_dbu [ord::microns_to_dbu $position]
  foreach port $ports {
    set name [get_name $port]
    set track [expr {round($along * 1000 / $pitch) * $pitch / 1000.0}]
    if {$edge eq "west"} { set location [list $position $track] } else { set location [list $track $position] }
    place_pin -pin_name $name -layer $layer -location $location
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    if {$edge eq "west"} {
      set inward [expr {[ord::dbu_to_microns [expr {[$box xMax] - $edge_dbu}]] + $notch_clearance}]
      set location [list [expr {$position - $inward}] $track]
    } else {
      set inward [expr {[ord::dbu_to_microns [expr {[$box yMax] - $edge_dbu}]] + $notch_clearance}]
      set y [ord::microns_to_dbu [expr {$position - $inward}]]
      set outer [expr {$y + ([$box yMax] - [$box yMin]) / 2}]
      set lower [expr {($outer - $south_pin_phase) % $south_pin_grid}]
      set location [list $track [ord::dbu_to_microns [expr {$y - $lower}]]]
    }
    place_pin -pin_name $name -layer $layer -location $location
    set along [expr {$along + $step}]
  }
}
set pixel_names {pix@_data[*] pix@_sof pix@_sol pix@_valid pix@_ready}
place_notch_row [ports_in_order [string map {@ 0} $pixel_names]] M4 west $notch_x $notch_y [expr {($notch_y + $die_height) / 2 - 1.0}]
place_notch_row [ports_in_order [string map {@ 1} $pixel_names]] M4 west $notch_x [expr {($notch_y + $die_height) / 2 + 1.0}] $core_top
place_notch_row [ports_in_order {clk_pix rst_pix_n}] M5 south $notch_y $notch_x [expr {$notch_x + 4.0}]
foreach p {2 3} {
  set from [expr {[lindex $partition_x $p] + 2.0}]
  place_notch_row [ports_in_order [string map [list @ $p] $pixel_names]] M5 south $notch_y $from \
    [expr {$from + $partition_width - 4.0}]
}

# taps and tie cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# Puts an instance centred at x (um) in the row at y (um), or on the nearest free sites within
# reach, one site clear of its neighbours, and fixes it. Returns how many sites it moved, or -1
# when there is no room.
set row_spans [dict create]
proc place_in_row {inst x y reach} {
  global row_spans
  set block [ord::get_db_block]
  set site [ord::microns_to_dbu 0.054]
  set bottom [ord::microns_to_dbu $y]
  if {![dict exists $row_spans $bottom]} {
    set segments {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $bottom} { lappend segments [list [$box xMin] [$box xMax] [$row getOrient]] }
    }
    set taken {}
    set top [expr {$bottom + [ord::microns_to_dbu 0.270]}]
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$other getBBox]
      if {[$box yMin] < $top && [$box yMax] > $bottom} { lappend taken [list [$box xMin] [$box xMax]] }
    }
    dict set row_spans $bottom [list $segments $taken]
  }
  lassign [dict get $row_spans $bottom] segments taken
  set width [[$inst getMaster] getWidth]
  set ideal [expr {int(round(([ord::microns_to_dbu $x] - $width / 2.0) / $site)) * $site}]
  for {set k 0} {$k <= $reach} {incr k} {
    set candidates [expr {$k ? [list [expr {$ideal - $k * $site}] [expr {$ideal + $k * $site}]] : [list $ideal]}]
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
      dict set row_spans $bottom [list $segments $taken]
      return $k
    }
  }
  return -1
}

proc pin_centre_x {iterm} {
  set box [$iterm getBBox]
  return [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# PHY port buffers
# Every PHY output gets the same buffer in the band's lowest row, centred under its pin, so that
# each pin of a port has the same wiring. Taps in that row move a buffer by a few sites. They are
# SLVT, as the band's output stage is. Each is driven by its pin flop or the forwarded clock's
# chain in the band.
set phy_buffer [$db findMaster BUFx4f_ASAP7_75t_SL]
set largest_shift 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(phy(\d)_data|phy(\d)_ctrl|fwd_clk(\d))} $port -> kind data_port ctrl_port fwd_port]} continue
  set p "$data_port$ctrl_port$fwd_port"
  set port_net [$bterm getNet]
  set iterms [$port_net getITerms]
  set driver_pattern [expr {$fwd_port ne "" ? {u_fwd_delay} : {g_pin\\?\[\d+\\?\]\.u_flop}}]
  if {[llength $iterms] != 1 || ![regexp "^u_band$p/$driver_pattern\$" [[[lindex $iterms 0] getInst] getName]]} {
    error "floorplan: $port is not driven by its band stage alone"
  }
  set driver [lindex $iterms 0]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block $phy_buffer u_outbuf_$name]
  set stage_net [odb::dbNet_create $block ${name}_stage]
  $driver disconnect
  $driver connect $stage_net
  [$buffer findITerm A] connect $stage_net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set shift [place_in_row $buffer [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $margin 10]
  if {$shift < 0} { error "floorplan: no room for the buffer of $port" }
  set largest_shift [expr {max($largest_shift, $shift)}]
}
puts "floorplan: PHY port buffers placed, at most $largest_shift sites off their pins"

# output stages in the band
source flow/hasel_dsc/band.tcl
place_band_stages

# test-mode distribution
# Functional timing holds test_mode constant, so port buffering and repair pass over its net
# (t6: 2.6 ns of slew at the reset synchronizers). It gets repeaters of its own instead. A root
# buffer at the spine's west end starts a chain along the partitions' north edges, with a buffer
# above each partition pin and one halfway to the next, and a second chain through the reset
# synchronizers, which the placer places. That one runs in name order, which is west to east in
# the placements so far.
proc test_buffer {name master_name input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

set test_net [[$block findBTerm test_mode] getNet]
set groups {}
foreach iterm [$test_net getITerms] {
  dict lappend groups [lindex [split [[$iterm getInst] getName] /] 0] $iterm
}
set chain_y [expr {$margin + round(($spine_y + 1.08 - $margin) / $row + 1) * $row}]
set test_root [test_buffer u_test_mode_root BUFx12f_ASAP7_75t_R $test_net {}]
set chain [list [list u_test_mode_root [expr {$margin + 1.0}]]]

set feed $test_root
set previous_x ""
for {set p 0} {$p < 4} {incr p} {
  set loads [dict get $groups u_port$p]
  dict unset groups u_port$p
  set pin_x [pin_centre_x [lindex $loads 0]]
  if {$previous_x ne ""} {
    set feed [test_buffer u_test_mode_repeater$p BUFx4f_ASAP7_75t_R $feed {}]
    lappend chain [list u_test_mode_repeater$p [expr {($previous_x + $pin_x) / 2}]]
  }
  set feed [test_buffer u_test_mode_port$p BUFx4f_ASAP7_75t_R $feed $loads]
  lappend chain [list u_test_mode_port$p $pin_x]
  set previous_x $pin_x
}
foreach entry $chain {
  lassign $entry name x
  if {[place_in_row [instance $name] $x $chain_y 200] < 0} { error "floorplan: no room for $name" }
}

# The placer puts each of these next to one of its neighbours, so a link can run 150 um.
set feed $test_root
foreach group [lsort [dict keys $groups]] {
  set feed [test_buffer u_test_mode_[regsub {^u_} $group {}] BUFx12f_ASAP7_75t_R $feed [dict get $groups $group]]
}
puts "floorplan: test_mode buffered for [dict size $groups] synchronizers and 4 partitions"

write_db $::env(STAGE_OUT)
