# clk_core trunk of the top, its taps and the memories' own clock buffers

source flow/hasel_dsc/band.tcl

# trunk cells
# The trunk's repeaters are SLVT, the fastest flavour, because the trunk and the partition's
# tree share the 600 ps insertion target and the trunk is the longer part (about a dozen cells).
# A branch buffer drives two legs, so it is the larger cell. The taps, balance chains and memory
# feeds are RVT. The top's clk_core registers get a tree of their own below the trunk
# (hang_top_sinks), and the tree builder builds only clk_pix and pclk.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set branch_buffer BUFx24_ASAP7_75t_SL
set tap_buffer BUFx12_ASAP7_75t_R
set delay_buffer BUFx4_ASAP7_75t_R
set memory_buffer BUFx8_ASAP7_75t_R
set repeater_spacing 120.0

# Buffers from a net's driver point to a target, no further apart than the repeater spacing,
# on the straight line between them, or first along y and then along x if bent. The last one
# is of the last master if one is given. Returns the last net.
proc clock_route {prefix master net from_x from_y to_x to_y {last_master ""} {bent 0}} {
  global repeater_spacing
  set rise [expr {abs($to_y - $from_y)}]
  set length [expr {abs($to_x - $from_x) + $rise}]
  set count [expr {max(1, int(ceil($length / $repeater_spacing)))}]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    set x [expr {$from_x + $fraction * ($to_x - $from_x)}]
    set y [expr {$from_y + $fraction * ($to_y - $from_y)}]
    set distance [expr {$length * $fraction}]
    if {$bent && $distance <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $distance : -$distance)}]
    } elseif {$bent} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($distance - $rise)}]
      set y $to_y
    }
    if {$k == $count && $last_master ne ""} { set master $last_master }
    set net [clock_buffer ${prefix}_$k $master $net $x $y]
  }
  return $net
}

# trunk from the west pin to the four partition pins
# The partitions' pins sit in a row on the spine's south edge. The trunk runs east at the pin's
# height to the midpoint of the middle two, splits to the midpoints of each pair, and each of
# those buffers drives the buffers above the two partition pins of its pair over equal legs.
# Every partition pin therefore sees the same buffers and the same wire length.
proc build_trunk {} {
  global trunk_buffer branch_buffer tap_buffer
  set block [ord::get_db_block]
  set source [[$block findBTerm clk_core] getNet]
  set box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_x [ord::dbu_to_microns [$box xMax]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  set partition_pins {}
  set partition_x {}
  for {set p 0} {$p < 4} {incr p} {
    set iterm [[$block findInst u_port$p] findITerm clk_core]
    if {[$iterm getNet] ne $source} { error "trunk: u_port$p/clk_core is not on clk_core" }
    lappend partition_pins $iterm
    lappend partition_x [lindex [iterm_centre $iterm] 0]
    $iterm disconnect
  }
  # The trunk runs 4.32 um above the partitions' pins. A pin on the west edge sits at that
  # height already; a pin elsewhere is joined by a leg along y first.
  set trunk_y [expr {[lindex [iterm_centre [lindex $partition_pins 0]] 1] + 4.32}]
  if {abs($pin_y - $trunk_y) < 10.0} { set trunk_y $pin_y }
  set centre_x [expr {([lindex $partition_x 1] + [lindex $partition_x 2]) / 2}]
  set west_x [expr {([lindex $partition_x 0] + [lindex $partition_x 1]) / 2}]
  set east_x [expr {([lindex $partition_x 2] + [lindex $partition_x 3]) / 2}]

  set root_x [expr {$pin_x + ($pin_x < $centre_x - 10.0 ? 3.0 : 0.0)}]
  set root_y [expr {$pin_y < $trunk_y - 10.0 ? $pin_y + 3.0 : $trunk_y}]
  set root [clock_buffer clk_trunk_root $trunk_buffer $source $root_x $root_y]
  set centre [clock_route clk_trunk_spine $trunk_buffer $root $root_x $root_y $centre_x $trunk_y $branch_buffer 1]
  set legs {}
  foreach {side node_x} [list west $west_x east $east_x] {
    lappend legs [clock_route clk_trunk_$side $trunk_buffer $centre $centre_x $trunk_y $node_x $trunk_y $branch_buffer]
  }

  # A buffer right above each partition pin drives only that pin, the top tap beside it and the
  # root of the top's own tree for the registers nearest that pin (hang_top_sinks), so the long
  # legs keep the partitions' pin load off and the pin sees a sharp edge. The tap feeds the
  # memories' clock pins.
  set taps {}
  for {set p 0} {$p < 4} {incr p} {
    set leg [lindex $legs [expr {$p / 2}]]
    set x [lindex $partition_x $p]
    set pin_net [clock_buffer clk_trunk_pin$p $trunk_buffer $leg $x [expr {$trunk_y - 1.08}]]
    [lindex $partition_pins $p] connect $pin_net
    lappend taps [clock_buffer clk_top_tap$p $tap_buffer $pin_net [expr {$x - 3.0}] [expr {$trunk_y + 2.16}]]
  }

  # The tree builder would move the taps towards their registers, which lengthens the legs, so
  # the trunk is legalized and then held in place.
  detailed_placement
  foreach inst [$block getInsts] {
    if {[regexp {^clk_(trunk|top_)} [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
  puts [format "trunk: pin at %.1f um, centre %.1f, pairs %.1f and %.1f, partition pins %s" \
    $pin_y $centre_x $west_x $east_x [lmap x $partition_x {format %.1f $x}]]
  return $taps
}

# The top's own clk_core registers get a tree built as the partition's (clocks.tcl): free
# registers on leaf buffers of at most 16 registers and 40 um, each clock gate as copies among its
# registers of at most 10, leaves on region buffers, regions on a quadrant tree of two levels, and
# the leaf and region cells resized towards the median arrival. Each group of sinks, the ones
# nearest a partition pin, has a tree of its own whose root sits at that pin's register tap and
# is fed from the pin's net, so that its depth matches the partition's tree behind the pin.
# Built by the tree builder from taps on the spine (t9), the top's registers spread from 513.7 to
# 631.8 ps flat at SS, around the partitions' 554.9 to 613.5 ps, and set the skew across the die
# (118.1 ps); the builder does not balance its sinks 100 to 200 um away in the west leg and the
# notch's corner against the near ones, and three changes at its taps did not move that (plan,
# Clocking). The register taps keep only the memories' feeds.
proc hang_top_sinks {taps} {
  global core_leaf_size core_gate_size core_leaf_span core_region_size core_tree_cells \
    core_leaf_buffers core_leaf_gates top_roots
  set block [ord::get_db_block]
  set source [[$block findBTerm clk_core] getNet]

  # sinks by the nearest partition pin
  set pins {}
  for {set p 0} {$p < 4} {incr p} {
    set tap [$block findInst clk_top_tap$p]
    set pin_net [[$tap findITerm A] getNet]
    lappend pins [list $p $pin_net {*}[inst_centre $tap]]
  }
  set groups {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    lassign [inst_centre $inst] x y
    set best ""
    foreach pin $pins {
      lassign $pin p net pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $p
        set best_distance $distance
      }
    }
    dict lappend groups $best $iterm
  }

  set top_roots {}
  set regions 0
  set buffers 0
  set copies 0
  dict for {p iterms} $groups {
    lassign [lindex $pins $p] p pin_net tap_x tap_y
    set free {}
    set gates {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated {}
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          if {![regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
            error "trunk: [[$load getInst] getName] behind [$inst getName] is not a register"
          }
          lappend gated [list $load {*}[iterm_centre $load]]
        }
        if {[llength $gated]} { lappend gates [list $inst $gated] }
      } else {
        lappend free [list $iterm {*}[iterm_centre $iterm]]
      }
    }
    set leaves {}
    foreach group [location_groups $free $core_leaf_size $core_leaf_span] {
      lappend leaves [list [list buffer "" $group] {*}[group_centre $group] 1]
    }
    foreach gate $gates {
      lassign $gate inst gated
      foreach group [location_groups $gated $core_gate_size $core_leaf_span] {
        lappend leaves [list [list gate $inst $group] {*}[group_centre $group] 2]
      }
    }

    # root at the register tap, a centre node and four quadrant nodes over the leaves' outline
    set xs [lmap leaf $leaves { lindex $leaf 1 }]
    set ys [lmap leaf $leaves { lindex $leaf 2 }]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set bottom [tcl::mathfunc::min {*}$ys]
    set top [tcl::mathfunc::max {*}$ys]
    set root [core_tree_cell clk_core_root_g$p [dict get $core_tree_cells root] $pin_net $tap_x [expr {$tap_y + 1.08}]]
    lappend top_roots clk_core_root_g$p
    lassign [outside_macros [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]] x y
    set centre [core_tree_cell clk_core_node_g${p}_centre [dict get $core_tree_cells node] $root $x $y]
    set quadrants {}
    foreach leaf $leaves {
      lassign $leaf driver x y
      set column [expr {$x >= ($left + $right) / 2}]
      set row [expr {$y >= ($bottom + $top) / 2}]
      dict lappend quadrants "$column $row" $leaf
    }
    dict for {quadrant quadrant_leaves} $quadrants {
      lassign $quadrant column row
      lassign [outside_macros {*}[group_centre $quadrant_leaves]] x y
      set node [core_tree_cell clk_core_node_g${p}_${column}_$row [dict get $core_tree_cells node] $centre $x $y]
      set weight 0
      foreach leaf $quadrant_leaves { incr weight [lindex $leaf 3] }
      set size [expr {max($core_region_size, int(ceil($weight / 8.0)))}]
      foreach region_leaves [location_groups $quadrant_leaves $size] {
        incr regions
        lassign [outside_macros {*}[group_centre $region_leaves]] x y
        set region_net [core_tree_cell clk_core_region_$regions [dict get $core_tree_cells region] $node $x $y]
        foreach leaf $region_leaves {
          lassign $leaf driver x y weight
          lassign $driver kind inst group
          lassign [outside_macros $x $y] x y
          if {$kind eq "buffer"} {
            incr buffers
            set net [core_tree_cell clk_core_leaf_$buffers [sized_cell $core_leaf_buffers [llength $group]] \
              $region_net $x $y]
          } else {
            set net [clock_gate_copy $inst [sized_cell $core_leaf_gates [llength $group]] $region_net $x $y]
            incr copies
          }
          foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
          }
        }
      }
    }
    puts [format "trunk: group %d, %d registers and %d gates over %.1f x %.1f um" $p [llength $free] \
      [llength $gates] [expr {$right - $left}] [expr {$top - $bottom}]]
  }

  # the original gates are left without registers and go
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne $source} continue
    set output [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
  }
  foreach iterm [$source getITerms] {
    if {![string match clk_trunk_* [[$iterm getInst] getName]]} {
      error "trunk: [[$iterm getInst] getName] left on clk_core"
    }
  }
  puts "trunk: top clk_core tree of $regions regions, $buffers register leaves and $copies gate copies"
  detailed_placement
  trim_core_tree 6 3.0
  detailed_placement
  hold_core_tree
}

# Nets that the tree builder must build: the taps, the other clocks' roots, and every gated
# clock net, which gets a tree only if it is listed.
proc tree_nets {taps} {
  set block [ord::get_db_block]
  set nets {}
  foreach tap $taps {
    if {[llength [$tap getITerms]] > 1} { lappend nets $tap }
  }
  foreach clock {clk_pix pclk} {
    lappend nets [[$block findBTerm $clock] getNet]
  }
  # the copies of the top's clk_core gates drive their registers directly
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {_copy[0-9]+$} [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets $gated }
  }
  # a plain string, since the tree builder splits it at spaces and keeps any braces of a list
  return [join [lmap net $nets { $net getName }] " "]
}

# mean latest arrival at the register clock pins below a net, through buffers and gates
proc mean_register_arrival {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  if {![llength $pins]} { return "" }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}

# internal clk_core insertion of the partition at the slow corner, rising edge, from its view
proc partition_internal_latency {} {
  global partition_views
  set file [open $partition_views/port_engine_slow.lib]
  set in_pin 0
  set kind ""
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> name]} { set in_pin [expr {$name eq "clk_core"}] }
    if {!$in_pin} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> kind
    if {[string match *cell_fall* $line]} { set kind "" }
    if {$kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value] && ![dict exists $found $kind]} {
      dict set found $kind $value
    }
  }
  close $file
  if {![dict exists $found min] || ![dict exists $found max]} { error "trunk: no clk_core insertion in the slow view" }
  return [list [dict get $found min] [dict get $found max]]
}

# Balance chains: a branch (the root of a group's tree, or a leaf) gets a row of buffers in front
# of its clock input, as many as bring the mean arrival at its registers nearest the target.
set delay_step 38.0

proc branch_ports {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return {CLK GCLK} }
  return {A Y}
}

proc add_delay {inst count} {
  global delay_buffer delay_chains
  set block [ord::get_db_block]
  lassign [branch_ports $inst] input_name output_name
  set input [$inst findITerm $input_name]
  lassign [inst_centre $inst] x y
  set key [$inst getName]
  if {![info exists delay_chains($key)]} { set delay_chains($key) {} }
  # the top's tree cells are held against repair, which also bars their pins here
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set k 0} {$k < $count} {incr k} {
    set feed [$input getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    regsub -all {[^A-Za-z0-9_]+} $key _ clean
    set name "clk_balance_${clean}_[expr {[llength $delay_chains($key)] + 1}]"
    set net [clock_buffer $name $delay_buffer $feed [expr {$x - 1.0 * [llength $delay_chains($key)]}] [expr {$y + 1.08}]]
    $input disconnect
    $input connect $net
    $feed setDoNotTouch $held
    lappend delay_chains($key) $name
  }
  $inst setDoNotTouch $inst_held
}

proc remove_delay {inst count} {
  global delay_chains
  set block [ord::get_db_block]
  lassign [branch_ports $inst] input_name output_name
  set input [$inst findITerm $input_name]
  set key [$inst getName]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  for {set k 0} {$k < $count} {incr k} {
    set last [$block findInst [lindex $delay_chains($key) end]]
    set feed [$input getNet]
    set upstream [[$last findITerm A] getNet]
    set held [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $feed
    $input connect $upstream
    $upstream setDoNotTouch $held
    set delay_chains($key) [lrange $delay_chains($key) 0 end-1]
  }
  $inst setDoNotTouch $inst_held
}

# Brings the mean register arrival of each branch to the target, a few passes over all.
proc balance_branches {branches target} {
  global delay_step delay_chains
  for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    foreach inst $branches {
      lassign [branch_ports $inst] input_name output_name
      set mean [mean_register_arrival [[$inst findITerm $output_name] getNet]]
      if {$mean eq ""} continue
      set key [$inst getName]
      set chain [expr {[info exists delay_chains($key)] ? [llength $delay_chains($key)] : 0}]
      set change [expr {int(round(($target - $mean) / $delay_step))}]
      if {$change < -$chain} { set change [expr {-$chain}] }
      if {$pass == 2 || $change == 0} {
        puts [format "trunk: %s with %d chain buffers, mean %.1f ps" $key $chain $mean]
      }
      if {$change > 0} { add_delay $inst $change }
      if {$change < 0} { remove_delay $inst [expr {-$change}] }
      if {$change != 0} { incr moved }
    }
    if {!$moved} break
  }
}

proc balance_taps {taps} {
  global top_roots
  set block [ord::get_db_block]
  place_leaf_buffers [lmap clock {clk_pix pclk} { [$block findBTerm $clock] getNet }]
  lassign [partition_internal_latency] internal_min internal_max
  set pin_arrival [clock_arrival u_port0/clk_core]
  set target [expr {$pin_arrival + ($internal_min + $internal_max) / 2}]
  puts [format "trunk: partition pins at %.1f ps, internal %.1f to %.1f ps, top target %.1f ps" \
    $pin_arrival $internal_min $internal_max $target]

  # each group's tree as a whole, then its early leaves
  set roots [lmap name $top_roots { $block findInst $name }]
  balance_branches $roots $target
  pad_leaves [lmap root $roots { [$root findITerm Y] getNet }] $target
  hold_trunk {^clk_core_root_g}

  # the other clocks have no insertion target, so their leaves gather near their latest
  foreach clock {clk_pix pclk} {
    pad_leaves [list [[$block findBTerm $clock] getNet]] ""
  }

  # the output stages' leaves in the band, and their scan chains' ends
  delay_band_leaves
  join_band_scan
  feed_band_inputs
  repeat_test_links
}

# The band's flops take scan_en and, at the first flop, the partition's transmit chain from above
# the partitions. Repair buffered those nets where it found rows, and on b6 (global route) three
# nets still ran 207 to 215 um from the spine down the core's west or east edge, where no row
# lies, and along the band: 345 to 404 ps of slew at SS. Each gets repeaters on a planned path:
# at the spine above the vertical passage nearest its loads (the strip west of partition 0 or a
# channel between partitions), at the passage's foot in the band, and among its loads when they
# lie further than 30 um along the band. The buffers that fed only these loads go, and the path
# starts on the net above them, which repair buffers along the spine. The stage's legalization
# takes each repeater to the nearest free site; they are not held.
proc band_passages {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set passages [list [expr {[ord::dbu_to_microns [$core xMin]] + 3.0}]]
  for {set p 1} {$p < 4} {incr p} {
    set west [[band_inst u_port[expr {$p - 1}]] getBBox]
    set east [[band_inst u_port$p] getBBox]
    lappend passages [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
  }
  return $passages
}

proc feed_band_net {p tag loads row_offset} {
  global band_repeater band_row
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $band_repeater]
  set core [$block getCoreArea]
  set box [[band_inst u_port$p] getBBox]
  set band_y [expr {[ord::dbu_to_microns [$core yMin]] + 6 * $band_row}]
  set spine_y [expr {[ord::dbu_to_microns [$box yMax]] + ($row_offset + 2 * $p) * $band_row}]
  set sum 0.0
  foreach iterm $loads {
    set sum [expr {$sum + [ord::dbu_to_microns [lindex [[$iterm getInst] getLocation] 0]]}]
  }
  set centre [expr {$sum / [llength $loads]}]
  set pass_x ""
  foreach x [band_passages] {
    if {$pass_x eq "" || abs($x - $centre) < abs($pass_x - $centre)} { set pass_x $x }
  }
  set points [list [list $pass_x $spine_y] [list $pass_x $band_y]]
  if {abs($centre - $pass_x) > 30.0} { lappend points [list $centre $band_y] }

  # the loads leave their nets, and buffers that then drive nothing go
  set old_nets {}
  foreach iterm $loads {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "trunk: [[$iterm getInst] getName] has no net" }
    if {[lsearch -exact $old_nets $net] < 0} { lappend old_nets $net }
    $iterm disconnect
  }
  set removed 0
  set source ""
  foreach net $old_nets {
    while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $upstream
    }
    if {$source eq ""} { set source $net }
  }

  set net $source
  set index 0
  foreach point $points {
    lassign $point x y
    incr index
    set inst [odb::dbInst_create $block $master u_band$p/u_${tag}_repeater$index]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block u_band$p/${tag}_repeated$index]
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
  }
  foreach iterm $loads { $iterm connect $net }
  puts "trunk: port $p's $tag ([llength $loads] pins, [llength $old_nets] nets, $removed buffers removed)\
    from [$source getName] through $index repeaters,\
    [join [lmap point $points {format (%.0f,%.0f) {*}$point}] { }]"
}

proc feed_band_inputs {} {
  for {set p 0} {$p < 4} {incr p} {
    set flops [lmap entry [band_flops $p] { lindex $entry 0 }]
    feed_band_net $p scan_en [lmap flop $flops { $flop findITerm SE }] 3
    feed_band_net $p scan_in [list [[lindex $flops 0] findITerm SI]] 4
  }
}

# The synchronizers' test-mode buffers form one chain in name order, which the placer places near
# their loads, so a link can cross the die. Repair passes over the held chain, and on b4 and b5
# the link from u_test_mode_rst_core to u_test_mode_rst_fifo_core (196 um on b5) reached 329 and
# 399 ps of slew at SS. A link longer than 100 um gets a held repeater of the chain's cell in its
# middle; the stage's legalization takes it to the nearest free site.
proc repeat_test_links {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu 100.0]
  set links {}
  foreach inst [$block getInsts] {
    if {![regexp {^u_test_mode_} [$inst getName]]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^u_test_mode_} [$driver getName]]} continue
    lassign [$driver getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $limit} { lappend links [list $inst $net $x0 $y0 $x1 $y1] }
  }
  foreach link $links {
    lassign $link inst net x0 y0 x1 y1
    set master [$inst getMaster]
    set repeater [odb::dbInst_create $block $master "[$inst getName]_link"]
    set output [odb::dbNet_create $block "[$inst getName]_link_net"]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    [$inst findITerm A] disconnect
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    [$inst findITerm A] connect $output
    # global_connect skips held cells, so the repeater's supplies are joined here, as for the
    # tree's buffers (on c1 they were joined only in the ECO rounds)
    foreach supply {VDD VSS} {
      [$repeater findITerm $supply] connect [$block findNet $supply]
    }
    $repeater setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $repeater setPlacementStatus PLACED
    foreach held [list $inst $repeater] { $held setDoNotTouch 1 }
    foreach held [list $net $output] { $held setDoNotTouch 1 }
    puts [format "trunk: test-mode link to %s, %.0f um, repeated at (%.1f, %.1f)" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] \
      [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
  }
  puts "trunk: [llength $links] test-mode links over 100 um repeated"
}

# A leaf buffer more than 30 um from the middle of its registers is moved there. The builder put
# six clk_pix leaves 80 to 110 um below the FIFOs of ports 0 and 1, beside the notch, and their
# nets reached 236 ps of slew at TT (t6). The stage's legalization takes them to the nearest row.
# Registers that the builder hung on a net of the tree's upper levels get a leaf buffer of their
# own, since such a net spans the whole branch (one reached 190 ps at TT), and wide leaves are
# split.
proc place_leaf_buffers {nets} {
  set moved 0
  set split 0
  foreach net $nets {
    foreach entry [clock_leaf_drivers $net] {
      lassign $entry kind driver
      if {$kind eq "split"} {
        # the entry holds the net itself
        split_registers $driver
        incr split
        continue
      }
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      if {[$driver isDoNotTouch] || [$driver getPlacementStatus] in {FIRM FIXED LOCKED}} continue
      set output [[$driver findITerm Y] getNet]
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $driver} continue
        lassign [inst_centre [$iterm getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
      }
      if {!$count} continue
      if {[split_wide_leaf $output]} {
        incr split
        continue
      }
      set x [expr {$x / $count}]
      set y [expr {$y / $count}]
      lassign [inst_centre $driver] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= 30.0} continue
      set master [$driver getMaster]
      set left [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]
      set bottom [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]
      $driver setLocation [ord::microns_to_dbu [expr {round($left / 0.054) * 0.054}]] \
        [ord::microns_to_dbu [expr {round($bottom / 0.270) * 0.270}]]
      puts [format "trunk: leaf %s moved %.1f um to its %d registers" [$driver getName] \
        [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $count]
      incr moved
    }
  }
  puts "trunk: $moved leaf buffers moved, $split nets split"
}

# A leaf net whose registers spread over more than 80 um (half perimeter) is split in two along
# its longer side. The leaf buffer moves among the first half and a copy of it, fed from the
# same net, takes the second, so the registers keep their depth. One leaf of 100 um reached
# 70 ps at TT, and a BUFx4 below the leaf for each half left those registers about 80 ps after
# the rest of the top (t7b, SS).
proc split_wide_leaf {net} {
  global split_count
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} { set driver $inst }
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [list $iterm {*}[inst_centre $inst]]
    }
  }
  if {[llength $registers] < 2 || $driver eq ""} { return 0 }
  set xs [lmap entry $registers { lindex $entry 1 }]
  set ys [lmap entry $registers { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 80.0} { return 0 }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $registers]
  set half [expr {[llength $sorted] / 2}]
  lassign [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] first second
  set feed [[$driver findITerm A] getNet]
  set held [$feed isDoNotTouch]
  $feed setDoNotTouch 0
  incr split_count
  lassign [group_centre $second] x y
  set copy [clock_buffer clk_balance_split$split_count [[$driver getMaster] getName] $feed $x $y]
  $feed setDoNotTouch $held
  foreach entry $second {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $copy
  }
  lassign [group_centre $first] x y
  $driver setLocation [ord::microns_to_dbu [expr {round($x / 0.054) * 0.054}]] \
    [ord::microns_to_dbu [expr {round($y / 0.270) * 0.270}]]
  puts [format "trunk: leaf net %s of %.0f x %.0f um split in two" [$net getName] $width $height]
  return 1
}

# Drivers of the nets below a clock net that clock registers only, through buffers and gates
proc clock_leaf_drivers {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver ""
    set registers 0
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        set output [expr {[string match ICG* $master] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
        if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        incr branches
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set registers 1
      }
    }
    # a net that also feeds buffers or gates would delay its whole subtree, so its own
    # registers are split off first
    if {$registers && $branches && $driver ne ""} { lappend leaves [list split $net] }
    if {$registers && !$branches && $driver ne ""} { lappend leaves [list leaf $driver] }
  }
  return $leaves
}

# Moves the registers of a net that also feeds the tree onto a buffer of their own, placed
# among them, and returns that buffer.
proc split_registers {net} {
  global delay_buffer split_count
  set pins {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins $iterm
      lassign [inst_centre $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
  }
  incr split_count
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set leaf [clock_buffer clk_balance_split$split_count $delay_buffer $net [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
  $net setDoNotTouch $held
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  return [[ord::get_db_block] findInst clk_balance_split$split_count]
}
set split_count 0

# Leaves that come in early get a chain of their own up to the target, so that the registers
# gather near it rather than spread over the trees' own skew, which sets most of the hold
# repair. A target of "" takes the leaf at nine tenths of the clock's spread.
proc pad_leaves {nets target} {
  global delay_step
  estimate_parasitics -placement
  set leaves {}
  foreach net $nets { lappend leaves {*}[clock_leaf_drivers $net] }
  set means {}
  foreach entry $leaves {
    lassign $entry kind object
    if {$kind eq "leaf"} {
      lassign [branch_ports $object] input_name output_name
      set object [[$object findITerm $output_name] getNet]
    }
    lappend means [leaf_mean $object]
  }
  if {$target eq ""} {
    set sorted [lsort -real $means]
    set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  }
  set padded 0
  set added 0
  foreach entry $leaves mean $means {
    lassign $entry kind object
    set count [expr {int(round(($target - $mean) / $delay_step))}]
    if {$count <= 0} continue
    if {$kind eq "split"} {
      set object [split_registers $object]
      incr count -1
    }
    if {$count > 0} { add_delay $object $count }
    incr padded
    incr added [expr {$count + ($kind eq "split")}]
  }
  puts [format "trunk: %d of %d leaves below %s padded towards %.1f ps with %d buffers" $padded \
    [llength $leaves] [join [lmap net $nets { $net getName }] " "] $target $added]
}

# Each memory clock pin gets a buffer of its own beside it, fed from the root of the registers'
# tree that serves its neighbours, so the memory is clocked by about the depth of that tree
# before the flops that drive its inputs. The memories need 50 ps of hold at every corner, which
# this lead covers without hold buffers on their inputs.
proc feed_memory_clocks {detached taps} {
  global memory_buffer
  set block [ord::get_db_block]
  set tap_points {}
  foreach tap $taps {
    lappend tap_points [list $tap {*}[inst_centre [$block findInst [$tap getName]]]]
  }
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [iterm_centre $iterm] x y
    set source ""
    if {$net_name eq "clk_core"} {
      foreach point $tap_points {
        lassign $point tap tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$source eq "" || $distance < $best_distance} {
          set source $tap
          set from_x $tap_x
          set from_y $tap_y
          set best_distance $distance
        }
      }
    } else {
      set source [$block findNet $net_name]
      set bterm [lindex [$source getBTerms] 0]
      if {$bterm eq ""} { error "trunk: $net_name of $inst_name/$pin is not a clock port's net" }
      lassign [iterm_centre [lindex [$bterm getBPins] 0]] from_x from_y
    }
    set prefix "clk_memory_[string map {/ _} $inst_name]_$pin"
    set net [clock_route $prefix $memory_buffer $source $from_x $from_y $x $y]
    $iterm connect $net
    puts [format "trunk: %s/%s fed from %s, %.1f um" $inst_name $pin [$source getName] \
      [expr {abs($from_x - $x) + abs($from_y - $y)}]]
  }
}

# Trunk, chains and memory feeds keep their cells and wires through every later repair, the
# trunk already through the tree builder's repair of long clock nets.
proc hold_trunk {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# The buffers' output nets carry the buffers' own names while the tree is built, which the SPEF
# reader then takes for instance pins (STA-1652 on t5b), so each gets a suffix at the end.
proc rename_trunk_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {^clk_(trunk|top_|balance|memory)} $name]} continue
    if {[$block findInst $name] ne "NULL"} { $net rename ${name}_net }
  }
}
