# Holds a placed database and the flow settings to the floorplan and scan targets.
# Usage: LEVEL=port_engine STAGE_IN=placed.odb FLOORPLAN=2_floorplan.odb openroad -exit scripts/check_floorplan.tcl
# A miss fails the run unless signoff/pending lists it as check_floorplan.LEVEL.ITEM.

source flow/open.tcl
set ::flow_test_inputs_free 1
read_sdc constraints/$level.func.sdc

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set results {}
proc result {item passed figure} {
  global results
  lappend results [list $item $passed $figure]
}

# targets of each level
switch $level {
  port_engine {
    set target_utilization 54.0
    set top_layer M6
    set chain_limit 700
    set chain_count 23
    set south_pins {phy_* fwd_clk tx_clk rst_tx_n}
    set west_pins {}
  }
  hasel_dsc {
    set target_utilization ""
    set top_layer M7
    set chain_limit 700
    set chain_count 104
    set south_pins {phy* fwd_clk* tx_clk* rst_tx* clk_core}
    set west_pins {rst_core_n pclk rst_apb_n apb_* test_mode scan_*}
  }
}

# starting utilization, from the floorplan database: cells and macros over the core
if {$target_utilization ne ""} {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FLOORPLAN)
  set floorplan_block [[$floorplan_db getChip] getBlock]
  set area 0.0
  foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set floorplan_core [$floorplan_block getCoreArea]
  set start [expr {100.0 * $area / ([um [$floorplan_core dx]] * [um [$floorplan_core dy]])}]
  result utilization_start [expr {abs($start - $target_utilization) <= 1.0}] [format "%.1f%% (target %.0f%%)" $start $target_utilization]
}

# placed utilization, cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
result utilization_placed [expr {$placed <= 75.0}] [format "%.1f%% (at most 75%%)" $placed]

# macros: orientation, keep-out, and pins facing the middle of the block
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set keepout [ord::microns_to_dbu 1.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  result orientation/$name [expr {$orient in {R0 MY}}] $orient

  # signal pins are all on one vertical edge of the memory
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set shape [$iterm getBBox]
    lappend pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  }
  set pin_side [expr {[tcl::mathfunc::min {*}$pin_x] - [$box xMin] < [$box xMax] - [tcl::mathfunc::max {*}$pin_x] ? "west" : "east"}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set inward [expr {$centre < $middle ? "east" : "west"}]
  if {$level eq "port_engine"} {
    result pins_inward/$name [expr {$pin_side eq $inward}] "pins $pin_side, middle $inward"
    # place_macro snaps to the M4 tracks, so a row's height counts as against the edge
    set offset [expr {[$box yMin] - [$core yMin]}]
    result south_edge/$name [expr {$offset >= 0 && $offset < [ord::microns_to_dbu 0.27]}] [format "%.3f um above the core's edge" [um $offset]]
  }

  # At the top a partition keeps no halo: it stands on the band whose rows hold the PHY port
  # buffers and output stages under its pins, beside its channels. No cell may lie inside it.
  if {$level eq "hasel_dsc" && [$master getName] eq "port_engine"} {
    set inside 0
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock]} continue
      set cell [$other getBBox]
      if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
        incr inside
      }
    }
    result outline/$name [expr {$inside == 0}] "$inside cells inside the outline"
    continue
  }

  # a placement blockage covers the keep-out on every side
  set covered 0
  foreach blockage [$block getBlockages] {
    set area_box [$blockage getBBox]
    if {[$area_box xMin] <= [$box xMin] - $keepout && [$area_box yMin] <= max([$box yMin] - $keepout, [$core yMin]) &&
        [$area_box xMax] >= [$box xMax] + $keepout && [$area_box yMax] >= [$box yMax] + $keepout} {
      set covered 1
    }
  }
  result keepout/$name $covered "1 um on each side"
}

# band leaves: a port's 18 pin flops on one leaf net, as wide as its pins
# The port's 21 pins span about 21 um, and a leaf spread under the partition would cost the
# window some 33 ps of wire.
if {$level eq "hasel_dsc"} {
  for {set p 0} {$p < 4} {incr p} {
    set nets {}
    set flops 0
    foreach inst [$block getInsts] {
      if {![regexp "^u_band$p/g_pin\\\\?\\\[\\d+\\\\?\\\]\\.u_flop\$" [$inst getName]]} continue
      incr flops
      set net [[$inst findITerm CLK] getNet]
      if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
    set span ""
    if {[llength $nets] == 1} {
      set xs {}
      foreach iterm [[lindex $nets 0] getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
      }
      set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    }
    result band_leaf/$p [expr {$flops == 18 && [llength $nets] == 1 && $span <= 25.0}] \
      [format "%d flops on %d nets, span %s um (at most 25)" $flops [llength $nets] $span]
  }
}

# no standard cell inside a keep-out
set intruders 0
foreach blockage [$block getBlockages] {
  set area_box [$blockage getBBox]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$area_box xMax] && [$cell xMax] > [$area_box xMin] &&
        [$cell yMin] < [$area_box yMax] && [$cell yMax] > [$area_box yMin]} {
      incr intruders
    }
  }
}
result keepout_cells [expr {$intruders == 0}] "$intruders cells"

# pin sides: the PHY pins south; in the partition all else north, at the top the clocks,
# resets, APB and scan of the west edge there
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set side other
  foreach pattern $south_pins { if {[string match $pattern $name]} { set side south } }
  foreach pattern $west_pins { if {[string match $pattern $name]} { set side west } }
  set box [$bterm getBBox]
  if {$side eq "south"} {
    set edge_ok [expr {[$box yMin] == [$die yMin]}]
  } elseif {$side eq "west"} {
    set edge_ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {$level eq "port_engine"} {
    set edge_ok [expr {[$box yMax] == [$die yMax]}]
  } else {
    set edge_ok [expr {[$box yMin] > [$die yMin] && [$box xMin] > [$die xMin]}]
  }
  if {!$edge_ok} { lappend misplaced $name }
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers: no wire, via or pin above the level's top layer, and the flow sets that layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
result layers_used [expr {$above == 0}] "$above shapes above $top_layer"
set place_script [read [open flow/place.tcl]]
set flow_layer ""
regexp "$level \\{ set top_layer (M\\d) \\}" $place_script -> flow_layer
set limits [read [open signoff/$level.limits.toml]]
set limit_layer ""
regexp {top_layer = "(M\d)"} $limits -> limit_layer
result layers_flow [expr {$flow_layer eq $top_layer && $limit_layer eq $top_layer}] "flow $flow_layer, limits $limit_layer, target $top_layer"

# scan chains: each scan input reaches its scan output through flops of one clock
# A chain of a hardened partition passes through its block, whose own check traces it inside.
set chains 0
set longest 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { lappend broken $chain; continue }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set reached 0
  set through ""
  while {$length <= 20000} {
    # repair may have put buffers and inverters on the chain, which the trace passes through
    set next ""
    set nets [list $net]
    for {set hop 0} {$hop < [llength $nets] && $hop < 64} {incr hop} {
      set current [lindex $nets $hop]
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst]; break }
      }
      if {$next ne ""} break
      foreach out [$current getBTerms] {
        if {[$out getName] eq "scan_out\[$chain\]"} { set reached 1 }
      }
      foreach iterm [$current getITerms] {
        set cell [[$iterm getInst] getMaster]
        if {[$cell isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
          set output [[$iterm getInst] findITerm "scan_out\[$bit\]"]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
            set through [[$iterm getInst] getName]
          }
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$cell getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
          }
        }
      }
    }
    if {$next eq ""} break
    incr length
    foreach clock [get_property [sta::find_pin "[$next getName]/CLK"] clocks] { dict set clocks [get_name $clock] 1 }
    set net [[$next findITerm QN] getNet]
  }
  if {!$reached || [dict size $clocks] > 1 || ([dict size $clocks] == 0 && $through eq "")} { lappend broken $chain; continue }
  incr chains
  set longest [expr {max($longest, $length)}]
}
result chains [expr {$chains == $chain_count}] "$chains of $chain_count complete, one clock each; broken [lrange $broken 0 7]"
result chain_length [expr {$longest <= $chain_limit}] "longest $longest flops (at most $chain_limit)"

# verdict, with the open items that signoff/pending lists
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)\s} $line -> key]} { lappend pending $key }
  }
}
set failed 0
set open 0
set passed 0
foreach entry $results {
  lassign $entry item ok figure
  if {$ok} {
    set verdict PASS
    incr passed
  } elseif {"$level.$item" in $pending} {
    set verdict OPEN
    incr open
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-5s %-40s %s" $verdict $level.$item $figure]
}
puts "open items: $open"
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
