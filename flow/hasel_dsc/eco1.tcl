# ECO 1 on the routed top: the changed registers' cones from the resynthesized netlist

set output $::env(STAGE_OUT)

# netlist session
# A synthesized netlist is linked and written as a database, which the ECO session reads beside
# the routed top.
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  set corners {slow}
  source flow/open.tcl
  write_db $output
  exit
}

set corners {slow fast}
source flow/open.tcl
source flow/checks.tcl
source flow/scan.tcl
source flow/clocks.tcl
set ::flow_test_inputs_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $run_dir/$level/reports
file mkdir $report_dir
set report_prefix $report_dir/7_eco1

# The stage starts from the signed-off top. The ECO rounds fill their own output, and the final
# stage only adds the views, so no routed database without fill exists (on d1 the rounds' last
# output and the final database are the same file). The fill goes before any edit or parasitics.
remove_fillers

# snapshot of every cell and net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

global_route -start_incremental

# both synthesized netlists, each in a database of its own
proc read_netlist {path} {
  set netlist_db [odb::dbDatabase_create]
  odb::read_db $netlist_db $path
  return [[$netlist_db getChip] getBlock]
}
set netlist [read_netlist $::env(ECO_NETLIST)]
set reference [read_netlist $::env(ECO_REFERENCE)]

# Cones are compared by function where synthesis changed a module, and by structure elsewhere.
# Every net gets a number. eco1_compare.tcl gives the classes of nets of equal function in the
# changed modules, as yosys names them (a net's own name, or instance/pin and instance.pin for a
# pin on it), and a net of a class is numbered by its class. Any other net is numbered after its
# driver's function of its inputs' numbers, up to registers, macros, partitions and ports, which
# count by name, and drive strength, flavour and buffers don't count. A net of the new netlist
# whose number some net of the reference has is logic that the routed top holds already.
proc is_state {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
}

proc cell_function {master} {
  regsub {x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] {} function
  return $function
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
  }
  return [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} $inputs]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc name_nets {tag netlist_block} {
  upvar #0 net_named_$tag named
  foreach net [$netlist_block getNets] {
    set named([plain [$net getName]]) $net
  }
  foreach bterm [$netlist_block getBTerms] {
    set named([$bterm getName]) [$bterm getNet]
  }
  foreach inst [$netlist_block getInsts] {
    set inst_name [plain [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      set named($inst_name/$pin) $net
      set named($inst_name.$pin) $net
    }
  }
}
name_nets netlist $netlist
name_nets reference $reference

set classes [open $::env(ECO_CLASSES)]
set class 0
set changed_ends {}
while {[gets $classes line] >= 0} {
  set names [lassign $line kind]
  if {$kind eq "changed"} {
    lappend changed_ends [lindex $names 0]
    continue
  }
  incr class
  foreach name $names {
    set tags {}
    if {[regsub {^gate/} $name {} name]} {
      set tags netlist
    } elseif {[regsub {^gold/} $name {} name]} {
      set tags reference
    } elseif {[regsub {^in_} $name {} name]} {
      set tags {netlist reference}
    }
    foreach tag $tags {
      upvar #0 net_named_$tag named
      if {![info exists named($name)]} continue
      set net $named($name)
      set class_of($tag,[$net getName]) $class
    }
  }
}
close $classes

proc net_class {tag net} {
  global class_of
  if {$net eq "NULL" || ![info exists class_of($tag,[$net getName])]} { return "" }
  return $class_of($tag,[$net getName])
}

set next_number 0
proc net_number {tag net} {
  global number next_number number_of
  set key $tag,[$net getName]
  if {[info exists number($key)]} { return $number($key) }
  set driver [net_driver $net]
  set class [net_class $tag $net]
  if {$class ne ""} {
    set signature "class $class"
  } elseif {$driver eq ""} {
    set signature "undriven $key"
  } elseif {[string match *dbBTerm* $driver]} {
    set signature "port [$driver getName]"
  } else {
    set inst [$driver getInst]
    set master [$inst getMaster]
    set function [cell_function $master]
    if {[is_state $master]} {
      set signature "state [$inst getName]/[[$driver getMTerm] getName]"
    } elseif {$function eq "BUF"} {
      set number($key) [net_number $tag [[$inst findITerm A] getNet]]
      return $number($key)
    } else {
      set signature "$function [[$driver getMTerm] getName]"
      foreach iterm [signal_inputs $inst] {
        set input [$iterm getNet]
        lappend signature [[$iterm getMTerm] getName]=[expr {$input eq "NULL" ? "open" : [net_number $tag $input]}]
      }
    }
  }
  if {![info exists number_of($signature)]} { set number_of($signature) [incr next_number] }
  set number($key) $number_of($signature)
  return $number($key)
}

# reference nets by number
set reference_nets {}
foreach net [$reference getNets] {
  if {![$net isSpecial]} { dict lappend reference_nets [net_number reference $net] $net }
}

# registers, macros and partitions that are new, and the inputs whose function changed
set netlist_insts {}
foreach inst [$netlist getInsts] {
  dict set netlist_insts [plain [$inst getName]] $inst
}
set new_registers {}
foreach inst [$netlist getInsts] {
  if {[is_state [$inst getMaster]] && [$reference findInst [$inst getName]] eq "NULL"} { lappend new_registers $inst }
}
foreach inst [$reference getInsts] {
  if {[is_state [$inst getMaster]] && [$netlist findInst [$inst getName]] eq "NULL"} {
    error "eco: [$inst getName] is gone from the new netlist, which this stage does not handle"
  }
}
set changed_pins {}
foreach end $changed_ends {
  if {![regexp {^(.*)\.([^.]+)$} $end -> inst_name pin] || ![dict exists $netlist_insts $inst_name]} {
    error "eco: $end changes, which this stage does not handle"
  }
  set inst [dict get $netlist_insts $inst_name]
  if {$inst in $new_registers} continue
  lappend changed_pins [list [$inst getName] $pin]
}
puts "eco: [llength $new_registers] new registers, [llength $changed_pins] changed register inputs"
foreach entry $changed_pins { puts "eco: changed input [join $entry /]" }
if {![llength $new_registers] && ![llength $changed_pins]} { error "eco: the netlists do not differ" }

# Cells in the routed top that feed the changed inputs now, down to registers and ports. Those
# that drive nothing once the new cones are in go.
set old_cone {}
foreach entry $changed_pins {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name in the routed top" }
  set queue [list [[$inst findITerm $pin] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} continue
    set cell [$driver getInst]
    if {[is_state [$cell getMaster]] || [dict exists $old_cone [$cell getName]]} continue
    dict set old_cone [$cell getName] 1
    foreach iterm [signal_inputs $cell] { lappend queue [$iterm getNet] }
  }
}
puts "eco: [dict size $old_cone] cells in the changed inputs' present cones"

# The routed top's net for a reference net: its driver's, which keeps its name, or through
# a buffer that the top no longer has. An input port's buffer stands for the port.
proc routed_net {net} {
  global block
  set driver [net_driver $net]
  if {$driver eq ""} { return "" }
  if {[string match *dbBTerm* $driver]} {
    set port_net [[$block findBTerm [$driver getName]] getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [cell_function [[[lindex $loads 0] getInst] getMaster]] eq "BUF"} {
      return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $port_net
  }
  set inst [$block findInst [[$driver getInst] getName]]
  if {$inst ne "NULL"} {
    set routed [[$inst findITerm [[$driver getMTerm] getName]] getNet]
    if {$routed ne "NULL"} { return $routed }
  }
  if {[cell_function [[$driver getInst] getMaster]] eq "BUF"} {
    return [routed_net [[[$driver getInst] findITerm A] getNet]]
  }
  return ""
}

# new registers, under their own names, with their output nets
set added {}
set cell_count 0
proc new_net {} {
  global block cell_count
  return [odb::dbNet_create $block eco1_net[incr cell_count]]
}
foreach register $new_registers {
  set master [$db findMaster [[$register getMaster] getName]]
  set inst [odb::dbInst_create $block $master [$register getName]]
  lappend added [$inst getName]
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [new_net]
    [$inst findITerm [[$iterm getMTerm] getName]] connect $net
    set copied([[$iterm getNet] getName]) $net
  }
}

# A net of the new netlist in the routed top: the logic it already holds, or a copy of the
# driving cell with its inputs done the same way.
proc copied_net {net} {
  global copied reference_nets block db added cell_count
  set name [$net getName]
  if {[info exists copied($name)]} { return $copied($name) }
  set number_net [net_number netlist $net]
  if {[dict exists $reference_nets $number_net]} {
    foreach reference_net [dict get $reference_nets $number_net] {
      set routed [routed_net $reference_net]
      if {$routed ne ""} {
        set copied($name) $routed
        return $routed
      }
    }
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || [is_state [[$driver getInst] getMaster]]} {
    error "eco: no way to $name in the routed top"
  }
  set cell [$driver getInst]
  set inst [odb::dbInst_create $block [$db findMaster [[$cell getMaster] getName]] eco1_cell[incr cell_count]]
  lappend added [$inst getName]
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set output [new_net]
    [$inst findITerm [[$iterm getMTerm] getName]] connect $output
    set copied([[$iterm getNet] getName]) $output
  }
  foreach iterm [signal_inputs $cell] {
    [$inst findITerm [[$iterm getMTerm] getName]] connect [copied_net [$iterm getNet]]
  }
  return $copied($name)
}

# the new registers' data inputs; their clocks go on tree leaves once they are placed
foreach register $new_registers {
  set inst [$block findInst [$register getName]]
  foreach iterm [signal_inputs $register] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK"} {
      if {[net_driver [$iterm getNet]] ne [$netlist findBTerm pclk]} {
        error "eco: [$register getName] is not clocked by pclk itself"
      }
      continue
    }
    [$inst findITerm $pin] connect [copied_net [$iterm getNet]]
  }
}

# changed inputs onto their new cones
foreach entry $changed_pins {
  lassign $entry name pin
  if {$pin eq "CLK"} { error "eco: the clock of $name changes, which this stage does not handle" }
  set net [[[$netlist findInst $name] findITerm $pin] getNet]
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [copied_net $net]
}

# what no longer drives anything goes
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach name [dict keys $old_cone] {
    set inst [$block findInst $name]
    set loaded 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lappend outputs $net
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { set loaded 1 }
    }
    if {$loaded} continue
    set inputs [lmap iterm [signal_inputs $inst] { $iterm getNet }]
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }
    dict unset old_cone $name
    lappend removed $name
    set sweep 1
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed"

# scan
# The new flops become scan flops as the flow swaps them, which puts their scan enable on the
# port; each takes its chain neighbour's enable below.
set swapped [scan_replace scan_en]
if {$swapped != [llength $new_registers]} {
  error "eco: $swapped flops swapped for scan, [llength $new_registers] expected"
}

# placement
# New cells start at the middle of the placed cells they share a net with, within the control
# strip west of the line buffers, and detailed placement then finds them free sites with every
# other cell held. Wide nets (clock, reset, scan enable) would pull every cell to one place, so
# they don't count.
set halo [ord::microns_to_dbu 1.08]
set strip_left [[$block getCoreArea] xMin]
set strip_right ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set edge [expr {[[$inst getBBox] xMin] - $halo}]
  if {$strip_right eq "" || $edge < $strip_right} { set strip_right $edge }
}
if {$strip_right eq ""} { error "eco: no line buffer bounds the control strip" }

proc place_new_cells {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set new_cells [lmap name $added { $block findInst $name }]
foreach inst $new_cells { set spot([$inst getName]) "" }
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[info exists spot([$neighbour getName])]} {
          if {$spot([$neighbour getName]) eq ""} continue
          lassign $spot([$neighbour getName]) x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set x [expr {max($strip_left, min($x, $strip_right - [[$inst getMaster] getWidth]))}]
    set spot([$inst getName]) [list $x $y]
  }
}
foreach inst $new_cells {
  if {$spot([$inst getName]) eq ""} { error "eco: [$inst getName] shares no net with a placed cell" }
  $inst setLocation {*}$spot([$inst getName])
  $inst setPlacementStatus PLACED
}
place_new_cells

# clocks: each new flop on the nearest leaf of the pclk register tree that has room
# A leaf takes at most as many sinks as the tree stage clusters (20), so that its slew and delay
# stay near its neighbours'.
set leaf_limit 20
set leaves [clock_leaves [[$block findBTerm pclk] getNet]]
set leaf_use {}
foreach register $new_registers {
  set inst [$block findInst [$register getName]]
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if {[llength [$net getITerms]] > $leaf_limit} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no pclk leaf has room for [$inst getName]" }
  [$inst findITerm CLK] connect $best
  dict lappend leaf_use [$best getName] [format %.1f [ord::dbu_to_microns $best_distance]]
}
dict for {leaf distances} $leaf_use {
  puts "eco: [llength $distances] new flops on $leaf, [llength [[$block findNet $leaf] getITerms]] pins now, driver at $distances um"
}

# scan chains
# A chain runs from a scan_in port through buffers to a flop's scan input, from its output to
# the next one, and through buffers to a scan_out port.
proc chain_step {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} { return $iterm }
      if {[cell_function [$inst getMaster]] eq "BUF"} { lappend queue [[$inst findITerm Y] getNet] }
    }
  }
  return ""
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set flops {}
  set step [chain_step [$bterm getNet]]
  while {$step ne "" && [string match *dbITerm* $step]} {
    set flop [$step getInst]
    if {$flop in $new_cells} break
    lappend flops $flop
    set step [chain_step [[$flop findITerm QN] getNet]]
  }
  if {![llength $flops]} continue
  if {$step eq "" || [string match *dbITerm* $step]} { error "eco: the chain from [$bterm getName] ends nowhere" }
  set clock [get_name [lindex [get_property [get_pins "[[lindex $flops 0] getName]/CLK"] clocks] 0]]
  if {$clock ne "pclk"} continue
  lappend chains [list [$bterm getName] [$step getName] $flops]
}

# The chain is the pclk chain nearest the new flops that stays within the 700 flops that the
# specification allows.
set chain_limit 700
set new_flops [lmap register $new_registers { $block findInst [$register getName] }]
set best ""
foreach chain $chains {
  lassign $chain scan_in scan_out flops
  set total 0
  foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set nearest ""
    foreach other $flops {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    set total [expr {$total + $nearest}]
  }
  set fits [expr {[llength $flops] + [llength $new_flops] <= $chain_limit}]
  puts [format "eco: pclk chain %s to %s, %d flops, new flops %.1f um from it on average%s" $scan_in $scan_out \
    [llength $flops] [ord::dbu_to_microns [expr {$total / [llength $new_flops]}]] [expr {$fits ? "" : ", full"}]]
  if {$fits && ($best eq "" || $total < $best_total)} {
    set best $chain
    set best_total $total
  }
}
if {$best eq ""} { error "eco: no pclk chain has room for [llength $new_flops] flops" }
lassign $best scan_in scan_out flops

# Each new flop goes in ahead of the first flop of the chain above it, as the flow orders a band
# from south to north (rising-edge flops after falling-edge ones), or ahead of the last one.
set scan_loads {}
foreach flop [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $new_flops] {
  set y [lindex [$flop getLocation] 1]
  set next [lindex $flops end]
  foreach other $flops {
    if {[string match SDFH* [[$other getMaster] getName]] && [lindex [$other getLocation] 1] > $y} {
      set next $other
      break
    }
  }
  set input [$next findITerm SI]
  set feed [$input getNet]
  $input disconnect
  [$flop findITerm SI] connect $feed
  $input connect [[$flop findITerm QN] getNet]
  set enable [$flop findITerm SE]
  $enable disconnect
  $enable connect [[$next findITerm SE] getNet]
  set flops [linsert $flops [lsearch -exact $flops $next] $flop]
  lappend scan_loads [$next getName]/SI
}
puts "eco: [llength $new_flops] flops stitched into the chain from $scan_in, now [llength $flops] flops"

# nets whose pins changed or whose cells are new or moved
proc changed_nets {} {
  global before pins_before
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists before([$inst getName])] || [lindex $before([$inst getName]) 1] ne [$inst getLocation]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} { lappend names $name }
  }
  return $names
}

# parasitics
# Every net that kept its pins keeps the routed layout's parasitics, and placement estimates the
# rest. The routed SPEF would give a net with new loads its old wire alone, so such nets are
# left out of the copy that is read. Read whole, it left all but 3 of the 92 slew misses that the
# first full run routed unseen.
estimate_parasitics -placement
set dropped {}
foreach name [changed_nets] { dict set dropped [plain $name] 1 }
set source [open [file dirname $::env(STAGE_IN)]/6_final.spef]
set spef $run_dir/$level/7_eco1_kept.spef
set copy [open $spef w]
set map_ids {}
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && [dict exists $dropped [plain $name]]} {
    dict set map_ids $id 1
  } elseif {[regexp {^\*D_NET (\S+)} $line -> id]} {
    set keep [expr {![dict exists $map_ids $id] && ![dict exists $dropped [plain $id]]}]
  }
  if {$keep} { puts $copy $line }
  if {!$keep && [string match {\*END*} $line]} { set keep 1 }
}
close $source
close $copy
puts "eco: [dict size $map_ids] nets left out of the routed parasitics"
foreach corner $corners {
  read_spef -corner $corner $spef
}

# slew and capacitance
# The copied cones put new loads on nets that the top had (decodes, an APB input's buffer), and
# their own nets are unbuffered, so they are repaired as in the ECO rounds. The first full run,
# without this, routed 92 pins over the slew limit at SS (up to 488 ps against 320).
repair_design -slew_margin 20 -cap_margin 10
set known {}
foreach name $added { dict set known $name 1 }
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)] && ![dict exists $known $name]} { lappend added $name }
}
place_new_cells

# hold and setup at the new and changed inputs
# An input under the flow's hold margin gets buffers, one at a time.
set checked_pins {}
foreach register $new_registers {
  foreach pin {D SI} { lappend checked_pins "[$register getName]/$pin" }
}
foreach entry $changed_pins { lappend checked_pins [join $entry /] }
lappend checked_pins {*}$scan_loads
set checked_pins [lsort -unique $checked_pins]
set hold_buffers 0
foreach pin_name $checked_pins {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack >= $hold_margin} break
    set inst [$block findInst [file dirname $pin_name]]
    lassign [inst_centre $inst] x y
    incr hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [sta::find_pin $pin_name]] -location [list $x $y] \
      -buffer_name eco1_hold${hold_buffers}_ -net_name eco1_hold${hold_buffers}_net
    # insert_buffer appends a number to the names it is given, so the buffer is found by its load
    set buffer [[net_driver [[$inst findITerm [file tail $pin_name]] getNet]] getInst]
    lappend added [$buffer getName]
    puts [format "eco: %s at %.1f ps of hold, %s put in front" $pin_name $slack [$buffer getName]]
  }
}
if {$hold_buffers} { place_new_cells }
foreach pin_name $checked_pins {
  set pin [get_pins $pin_name]
  puts [format "eco: %s hold %.1f ps, setup %.1f ps" $pin_name [get_property $pin slack_min] [get_property $pin slack_max]]
}
check_placement -verbose

# wires of the nets whose pins changed or whose cells moved
set rerouted [changed_nets]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $rerouted] nets to route"

# The router can stop on a pin without access point of an untouched cell beside a new one
# (DRT-1231 in the ECO rounds). The nets of the cells within reach of a new one then lose their
# wires too, and the route runs again.
proc clear_neighbours {reach} {
  global new_cells rerouted
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $reach]
  set cleared 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach cell $new_cells {
      set other [$cell getBBox]
      if {[$box xMin] < [$other xMax] + $margin && [$box xMax] > [$other xMin] - $margin &&
          [$box yMin] < [$other yMax] + $margin && [$box yMax] > [$other yMin] - $margin} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend rerouted [$net getName]
        incr cleared
      }
    }
  }
  puts "eco: $cleared nets within $reach um of new cells cleared"
}

global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc ${report_prefix}_drc.rpt -drc_report_iter_step 10 -verbose 1} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} { error $message }
  set new_cells [lmap name $added { $block findInst $name }]
  global_route -start_incremental
  clear_neighbours [expr {2.0 * $attempt}]
  global_route -end_incremental
}
set markers [detailed_route_num_drvs]
puts "eco: $markers markers left"

# ASAP7's technology LEF has no antenna rules, so a repair is not expected.
check_antennas -report_file ${report_prefix}_antennas.txt
if {$markers > 0} {
  write_db $output.unchecked
  error "eco: $markers routing markers left, see ${report_prefix}_drc.rpt"
}

# fill and supplies
set fillers {}
foreach flavour $flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies 1
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

# changes against the signed-off top
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  lassign $before($name) master location
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {$location ne [$inst getLocation]} { lappend moved $name }
}
set out [open ${report_prefix}_changes.txt w]
puts $out "patch netlist $::env(ECO_NETLIST)"
puts $out "new registers [llength $new_registers]"
puts $out "changed inputs [llength $changed_pins]"
foreach entry $changed_pins { puts $out "  [join $entry /]" }
set masters {}
foreach name $added { dict incr masters [[[$block findInst $name] getMaster] getName] }
puts $out "cells added [llength $added] (hold buffers $hold_buffers)"
dict for {master count} $masters { puts $out "  $master $count" }
puts $out "cells removed [llength $removed]"
foreach name $removed { puts $out "  $name" }
puts $out "cells moved [llength $moved]"
foreach name $moved { puts $out "  $name" }
puts $out "cells resized [llength $resized]"
foreach name $resized { puts $out "  $name" }
set rerouted [lsort -unique $rerouted]
puts $out "nets rerouted [llength $rerouted]"
puts $out "scan chain $scan_in to $scan_out, [llength $flops] flops"
dict for {leaf distances} $leaf_use { puts $out "clock leaf $leaf: [llength $distances] new flops" }
puts $out "routing markers $markers"
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized, [llength $rerouted] nets rerouted"

write_db $output
