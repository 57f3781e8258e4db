# Clock tree procedures: the partition's clk_core tree, memory clock pins, the output stage's select
# driver, tree reports

source flow/outstage.tcl

# A new buffer driven from a net, at a location in microns, with its own output net, named as
# the buffer unless a net name is given. Returns the output net.
proc clock_buffer {name master_name input_net x y {net_name ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clocks: no cell $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  if {$net_name eq ""} { set net_name $name }
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  # global_connect skips cells that are held against repair, so the supplies are joined here
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  set site 0.054
  set row 0.270
  $inst setLocation [ord::microns_to_dbu [expr {round($x / $site) * $site}]] \
    [ord::microns_to_dbu [expr {round($y / $row) * $row}]]
  $inst setPlacementStatus PLACED
  return $output
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# clock arrival of a pin at the slow corner, latest rising edge, in ps
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# mean arrival of the registers that a net clocks directly
proc leaf_mean {net} {
  set total 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set total [expr {$total + [clock_arrival "[$inst getName]/CLK"]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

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
    # A leaf that the trim took to SLVT gets an LVT copy, as the flavour check holds clkbuf cells to LVT.
    if {[regsub {_SL$} [$master getName] _L name]} { set master [[ord::get_db] findMaster $name] }
    set buffer [odb::dbInst_create $block $master clkbuf_memory_$count]
    set net [odb::dbNet_create $block clknet_memory_$count]
    $net setSigType CLOCK
    set feed [[$driver findITerm A] getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    [$buffer findITerm A] connect $feed
    $feed setDoNotTouch $held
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
# flops, so the chain is detached before it runs. Afterwards a leaf buffer of the stage's own,
# fed where the builder's leaf of most flops is fed, takes the flops and the chain.
# The flops are dont_touch through placement. That would stop the tree builder (ODB-0370) and
# the hold repair of their scan inputs (RSZ-3009, r8), so they are freed here. Their outputs stay
# dont_touch, and the don't-use list keeps every SLVT flop out of resizing.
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
  set block [ord::get_db_block]
  set counts {}
  foreach flop [outstage_flops] {
    dict incr counts [[$flop findITerm CLK] getNet]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf_driver NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  # without a tree the flops sit on the root net, which then feeds the stage's leaf itself
  if {$leaf_driver eq "NULL"} {
    set parent $leaf
  } else {
    set parent [[$leaf_driver findITerm A] getNet]
  }

  # The stage's own leaf buffer beside the leaf that the builder gave most flops, so that the
  # flops and the chain see short equal wires and a sharp edge.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] u_phy_leaf]
  set net [odb::dbNet_create $block u_phy_leaf_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  set xs {}
  set ys {}
  foreach flop [outstage_flops] {
    set pin [$flop findITerm CLK]
    $pin disconnect
    $pin connect $net
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set first [lindex [outstage_chain] 0]
  $first setDoNotTouch 0
  [$first findITerm A] disconnect
  [$first findITerm A] connect $net
  $first setDoNotTouch 1
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {[tcl::mathfunc::max {*}$ys] + 2 * [[$buffer getMaster] getHeight]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # a builder's leaf left without sinks goes
  set removed ""
  if {$leaf_driver ne "NULL" && [llength [$leaf getITerms]] == 1} {
    set removed ", [$leaf_driver getName] removed"
    odb::dbInst_destroy $leaf_driver
    odb::dbNet_destroy $leaf
  }
  puts "clocks: output flops and forwarded clock chain on u_phy_leaf, fed from [$parent getName]$removed"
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
  if {[catch {outstage_chain} chain]} return
  set times {}
  foreach flop [outstage_flops] {
    lappend times [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  }
  set chain [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]
  set out [open $file a]
  puts $out [format "output stage clock arrivals, latest rising tx_clk: flops %.4f to %.4f, chain %.4f" \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $chain]
  close $out
}

# Partition clk_core tree
# Every register sits five buffers and one leaf driver below the clock pin. A quadrant tree
# splits the registers' outline into 4 and then 16 equal regions, each node a buffer at the
# middle of its region, so every path to the 16 nodes has the same cells and wire lengths.
# Below each of the 16, the leaf drivers are split by place into groups of about the same load,
# each on a region buffer among them. A leaf driver is a buffer among at most 16 free registers
# within 40 um (half perimeter) or a copy of a clock gate among at most 10 of that gate's
# registers, sized by their number, so gated and free registers see the same levels. The trim
# then evens out what is left.
set core_tree_cells {
  root BUFx24_ASAP7_75t_SL
  node BUFx24_ASAP7_75t_SL
  region BUFx16f_ASAP7_75t_L
}

# leaf drivers by the number of registers they drive: up to 4, 8, 12 and more
set core_leaf_buffers {4 BUFx4_ASAP7_75t_L 8 BUFx5_ASAP7_75t_L 12 BUFx8_ASAP7_75t_L 99 BUFx12_ASAP7_75t_L}
set core_leaf_gates {4 ICGx3_ASAP7_75t_R 8 ICGx4_ASAP7_75t_R 99 ICGx5_ASAP7_75t_R}
set core_leaf_size 16
set core_gate_size 10
set core_leaf_span 40.0

# A gate copy loads its region twice as much as a leaf buffer (2.1 against 1.2 fF), so it
# counts twice towards the region's limit of 16. No node drives more than 8 regions.
set core_region_size 16
set core_node_fanout 8
set core_tree_depth 2

# a cell of the tree with its centre at a point
proc core_tree_cell {name master_name input_net x y} {
  set master [[ord::get_db] findMaster $master_name]
  set left [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]
  set bottom [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]
  return [clock_buffer $name $master_name $input_net $left $bottom ${name}_net]
}

proc sized_cell {table count} {
  foreach {limit master} $table {
    if {$count <= $limit} { return $master }
  }
}

# Splits {object x y ?weight?} entries at the median of their longer side until the weights of
# each group add up to at most limit and the group spans at most span um (half perimeter).
proc location_groups {entries limit {span 1e9}} {
  if {[llength $entries] <= 1} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set weight 0
  foreach entry $entries { incr weight [expr {[llength $entry] > 3 ? [lindex $entry 3] : 1}] }
  if {$weight <= $limit && $width + $height <= $span} { return [list $entries] }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [location_groups [lrange $sorted $half end] $limit $span]]
}

proc group_centre {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [list [expr {$x / [llength $entries]}] [expr {$y / [llength $entries]}]]
}

# A point moved out of any macro, past the nearest of its edges, so that legalization does not
# carry a tree cell far from its place.
proc outside_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] [expr {$left - 1.0}] $y] \
      [list [expr {$right - $x}] [expr {$right + 1.0}] $y] \
      [list [expr {$top - $y}] $x [expr {$top + 1.0}]] \
      [list [expr {$y - $bottom}] $x [expr {$bottom - 1.0}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# column and row of a point among the deepest quadrant regions, with the outline as
# {left bottom right top}
proc core_region {outline x y} {
  global core_tree_depth
  lassign $outline left bottom right top
  set count [expr {1 << $core_tree_depth}]
  set column [expr {min($count - 1, max(0, int(($x - $left) / ($right - $left) * $count)))}]
  set row [expr {min($count - 1, max(0, int(($y - $bottom) / ($top - $bottom) * $count)))}]
  return "$column $row"
}

# A node of the quadrant tree over the regions from {column row}, span regions wide, and the
# nodes below it. Only a node with leaf drivers below it is built. The deepest nodes' nets go
# into the array node_nets.
proc core_tree_node {outline input_net column row span leaves} {
  global core_tree_depth core_tree_cells node_nets
  lassign $outline left bottom right top
  set count [expr {1 << $core_tree_depth}]
  set used 0
  for {set c $column} {$c < $column + $span} {incr c} {
    for {set r $row} {$r < $row + $span} {incr r} {
      if {[dict exists $leaves "$c $r"]} { set used 1 }
    }
  }
  if {!$used} return
  set x [expr {$left + ($column + $span / 2.0) * ($right - $left) / $count}]
  set y [expr {$bottom + ($row + $span / 2.0) * ($top - $bottom) / $count}]
  lassign [outside_macros $x $y] x y
  set net [core_tree_cell clk_core_node_${span}_${column}_$row [dict get $core_tree_cells node] $input_net $x $y]
  if {$span == 1} {
    set node_nets($column,$row) $net
    return
  }
  set half [expr {$span / 2}]
  foreach {dc dr} {0 0 1 0 0 1 1 1} {
    core_tree_node $outline $net [expr {$column + $dc * $half}] [expr {$row + $dr * $half}] $half $leaves
  }
}

# Builds the partition's clk_core tree from the clock pin down to every register.
proc build_core_tree {} {
  global core_leaf_size core_gate_size core_leaf_span core_region_size core_node_fanout core_tree_depth \
    core_tree_cells core_leaf_buffers core_leaf_gates node_nets
  set block [ord::get_db_block]
  set clock_port [$block findBTerm clk_core]
  set source [$clock_port getNet]

  # sinks: free registers and clock gates with their registers
  set free {}
  set gates {}
  foreach iterm [$source getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          error "clocks: clock gate [[$load getInst] getName] behind [$inst getName]"
        }
        lappend gated [list $load {*}[iterm_centre $load]]
      }
      lappend gates [list $inst $gated]
    } else {
      lappend free [list $iterm {*}[iterm_centre $iterm]]
    }
  }

  # leaf groups, each {kind gate registers} at the middle of its registers
  set leaves {}
  foreach group [location_groups $free $core_leaf_size $core_leaf_span] {
    lappend leaves [list [list buffer "" $group] {*}[group_centre $group] 1]
  }
  foreach gate $gates {
    lassign $gate inst gated
    foreach group [location_groups $gated $core_gate_size] {
      lappend leaves [list [list gate $inst $group] {*}[group_centre $group] 2]
    }
  }

  # quadrant tree over the leaves' outline, from a root at the pin
  set xs [lmap leaf $leaves { lindex $leaf 1 }]
  set ys [lmap leaf $leaves { lindex $leaf 2 }]
  set outline [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set by_node {}
  foreach leaf $leaves {
    dict lappend by_node [core_region $outline [lindex $leaf 1] [lindex $leaf 2]] $leaf
  }
  lassign [iterm_centre [lindex [$clock_port getBPins] 0]] pin_x pin_y
  set root_y [expr {min($pin_y, [ord::dbu_to_microns [[$block getCoreArea] yMax]] - 1.0)}]
  set root [core_tree_cell clk_core_root [dict get $core_tree_cells root] $source $pin_x $root_y]
  array unset node_nets
  core_tree_node $outline $root 0 0 [expr {1 << $core_tree_depth}] $by_node

  # region buffers and leaf drivers
  set regions 0
  set buffers 0
  set copies 0
  dict for {node node_leaves} $by_node {
    set weight 0
    foreach leaf $node_leaves { incr weight [lindex $leaf 3] }
    set size [expr {max($core_region_size, int(ceil($weight / double($core_node_fanout))))}]
    foreach region_leaves [location_groups $node_leaves $size] {
      incr regions
      lassign [outside_macros {*}[group_centre $region_leaves]] x y
      set region_net [core_tree_cell clk_core_region_$regions [dict get $core_tree_cells region] \
        $node_nets([join $node ,]) $x $y]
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

  # the original gates are left without registers and go
  foreach gate $gates {
    set inst [lindex $gate 0]
    set output [[$inst findITerm GCLK] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts [format "clocks: clk_core tree over %.1f x %.1f um, %d regions, %d register leaves, %d gate copies of %d gates" \
    [expr {[lindex $outline 2] - [lindex $outline 0]}] [expr {[lindex $outline 3] - [lindex $outline 1]}] \
    $regions $buffers $copies [llength $gates]]
}

# Tree cells in order of falling delay, for the trim. The SLVT buffers at the fast end serve only
# where the LVT ones run out. Clock gates stay RVT, like the flops.
set core_trim_regions {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}
set core_trim_buffers {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
set core_trim_gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

# The trim makes a cell weaker only while the clock slew at the pins that it drives stays within
# this bound (ps, at SS on placement estimates). On f1 the trim took two entropy-coder gate copies
# of 9 registers each to ICGx1: 93 ps at SS on placement estimates, 99 ps routed, and 63.6 ps at
# TT against the clock slew limit of 60 ps. The other copies that it took to ICGx1 estimated 81 ps
# and less, and routed at 50 ps and less at TT.
set core_trim_slew 80.0

# worst slew at the input pins on a tree cell's output net
proc core_sink_slew {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set worst 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# mean arrival of the registers below a tree cell, through leaf drivers
proc core_cell_mean {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set net [[$inst findITerm $output] getNet]
  set mean [leaf_mean $net]
  if {$mean ne ""} { return $mean }
  set means {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set mean [core_cell_mean [$iterm getInst]]
    if {$mean ne ""} { lappend means $mean }
  }
  if {![llength $means]} { return "" }
  return [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
}

# The region buffers, then the leaf drivers, whose registers' mean arrival lies more than the
# tolerance from the median of their level are sized one step towards it, for a few passes.
# This takes out what the sizing by count left: the spread of the regions' loads and of the
# leaves' wires.
proc trim_core_tree {passes tolerance} {
  global core_trim_regions core_trim_buffers core_trim_gates core_trim_slew
  set block [ord::get_db_block]
  set_propagated_clock [get_clocks clk_core]
  foreach level {region leaf} {
    for {set pass 1} {$pass <= $passes} {incr pass} {
      estimate_parasitics -placement
      set cells {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$level eq "region" && ![regexp {^clk_core_region_} $name]} continue
        if {$level eq "leaf" && ![regexp {^clk_core_leaf_} $name] && ![regexp {_copy[0-9]+$} $name]} continue
        set mean [core_cell_mean $inst]
        if {$mean ne ""} { lappend cells [list $inst $mean] }
      }
      set means [lsort -real [lmap cell $cells { lindex $cell 1 }]]
      set target [lindex $means [expr {[llength $means] / 2}]]
      set changed 0
      set held 0
      foreach cell $cells {
        lassign $cell inst mean
        set master [[$inst getMaster] getName]
        if {$level eq "region"} {
          set ladder $core_trim_regions
        } elseif {[string match ICG* $master]} {
          set ladder $core_trim_gates
        } else {
          set ladder $core_trim_buffers
        }
        set step [lsearch $ladder $master]
        if {$step < 0} continue
        if {$mean < $target - $tolerance && $step > 0} {
          incr step -1
        } elseif {$mean > $target + $tolerance && $step < [llength $ladder] - 1} {
          incr step
        } else {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $step]]
        # A cell made weaker keeps its step only while its registers' clock slew stays within
        # the bound; else it goes back.
        if {[lsearch $ladder $master] > $step && [core_sink_slew $inst] > $core_trim_slew} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          incr held
          continue
        }
        incr changed
      }
      puts [format "clocks: %s trim pass %d, %.1f to %.1f ps around %.1f, %d resized, %d held by slew" \
        $level $pass [lindex $means 0] [lindex $means end] $target $changed $held]
      if {!$changed} break
    }
  }
}

# A copy of a clock gate on the tree, with the original's enables, at a point. Returns its
# output net.
set gate_copies 0
proc clock_gate_copy {inst master_name clock_net x y} {
  global gate_copies
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  incr gate_copies
  set name "[$inst getName]_copy$gate_copies"
  set copy [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK GCLK}} continue
    if {[$iterm getNet] ne "NULL"} { [$copy findITerm $pin] connect [$iterm getNet] }
  }
  [$copy findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$copy findITerm GCLK] connect $output
  set left [expr {$x - [ord::dbu_to_microns [$master getWidth]] / 2}]
  set bottom [expr {$y - [ord::dbu_to_microns [$master getHeight]] / 2}]
  $copy setLocation [ord::microns_to_dbu [expr {round($left / 0.054) * 0.054}]] \
    [ord::microns_to_dbu [expr {round($bottom / 0.270) * 0.270}]]
  $copy setPlacementStatus PLACED
  return $output
}

# The transmit clock's root net and every gated net behind it, which the tree builder builds.
proc transmit_tree_nets {} {
  set root [[[ord::get_db_block] findBTerm tx_clk] getNet]
  set nets [list $root]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend nets $gated }
  }
  return [join [lmap net $nets { $net getName }] " "]
}

# The clk_core tree keeps its place, cells and wires through every later repair. The gate
# copies themselves stay free, because repair buffers their enable nets (the scan enable
# reaches every copy), and no repair can resize them, since every clock gate is kept out.
proc hold_core_tree {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set gate [regexp {_copy[0-9]+$} $name]
    if {![regexp {^clk_core_(root$|node_|region_|leaf_)} $name] && !$gate} continue
    $inst setPlacementStatus FIRM
    if {$gate} {
      [[$inst findITerm GCLK] getNet] setDoNotTouch 1
    } else {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
  }
}
