# ECO on the routed top: hold, slew and capacitance on the routed layout's parasitics

# Round 1 writes 7_eco.odb from the routed database, and round n 7_eco<n>.odb from the round
# before; each extracts its own input first, into <round>_parasitics.spef.
set output $::env(STAGE_OUT)
set output_dir [file dirname $output]
set round [join [lrange [split [file rootname [file tail $output]] _] 0 1] _]
set parasitics $output_dir/${round}_parasitics.spef

# parasitics of the routed layout
# Extraction rewrites the wires and drops the router's patches, so it runs in a session of its
# own that writes no database.
if {[file extension $output] eq ".spef"} {
  set corners {slow}
  source flow/open.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output
  exit
}

# FF and TT both show hold misses at the scan inputs, since the input delays count from each
# corner's own mean clock arrival.
set corners {slow fast typical}
source flow/open.tcl
source flow/checks.tcl
source flow/settings.tcl

# A second round's input has fill, which goes before any parasitics are loaded: removed later,
# it stopped repair_design with EST-0104 (inconsistent parasitics state).
remove_fillers

# Every net keeps the routed layout's parasitics, and a net that the repair changes is estimated
# from placement again. With the SPEF alone, new nets got no wire at all (EST-0027).
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $parasitics
}

# The port budgets count from the register nearest the mean clock arrival, which the SDC picks
# as it is read, so it is read on the routed parasitics as sign-off reads it. Read before them,
# it picked a clk_pix register 17 ps later on g1's routed top, and the round saw +16.6 ps of hold
# from pix2_valid where sign-off's order gives -0.5 ps.
set ::flow_test_inputs_free 1
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]

set block [ord::get_db_block]
set report_dir $run_dir/$level/reports
file mkdir $report_dir
set report_prefix $report_dir/$round

source flow/eco_route.tcl
eco_snapshot

# clk_core groups of the top's registers
# The tree stage brings the mean register arrival of each group (the trees below
# clk_core_root_g0 to g3) to the partitions' mean register arrival, on placement estimates. On
# c1's routed layout groups g0 and g1 came 21 ps earlier than estimated and g2 and g3 12 ps later,
# and the flat tree's earliest sinks, on g1, stood 100.5 ps before the latest partition register
# (limit 100). Here the same balance is made on the routed parasitics: a group whose mean lies
# more than half a chain buffer before the target gets buffers in front of its root. Chains are
# only lengthened, so the rounds cannot swing.
source flow/clocks.tcl
source flow/trunk.tcl
lassign [partition_internal_latency] internal_min internal_max
set pin_total 0.0
foreach p {0 1 2 3} { set pin_total [expr {$pin_total + [clock_arrival u_port$p/clk_core]}] }
set group_target [expr {$pin_total / 4 + ($internal_min + $internal_max) / 2}]
set group_changes {}
foreach root_name {clk_core_root_g0 clk_core_root_g1 clk_core_root_g2 clk_core_root_g3} {
  set root [$block findInst $root_name]
  if {$root eq "NULL"} { error "eco: no clock group root $root_name" }
  # the chain so far: the buffers ahead of the root that the tree stage or a round put there
  # (insert_buffer appends a number to the names it is given)
  set delay_chains($root_name) {}
  set net [[$root findITerm A] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clk_balance_${root_name}_* [$driver getName]]} break
    lappend delay_chains($root_name) [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  set mean [mean_register_arrival [[$root findITerm Y] getNet]]
  if {$mean eq ""} { error "eco: no registers below $root_name" }
  set change [expr {max(0, int(round(($group_target - $mean) / $delay_step)))}]
  puts [format "eco: %s with %d chain buffers, mean %.1f ps, target %.1f ps, %d to add" $root_name \
    [llength $delay_chains($root_name)] $mean $group_target $change]
  if {$change > 0} { lappend group_changes $root $change }
}

report_check_types -max_slew -max_capacitance -violators > ${report_prefix}_electrical_before.txt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0 -format end \
  > ${report_prefix}_hold_before.txt

# A round whose input has no hold, slew or capacitance miss passes that database on unchanged, so
# the make's fixed number of rounds ends early once the layout is clean.
set worst_hold [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts [format "eco: input has worst hold %.1f ps, %d slew and %d capacitance misses, %d clock groups to pad" \
  $worst_hold $slew_misses $capacitance_misses [expr {[llength $group_changes] / 2}]]
if {$worst_hold >= 0 && $slew_misses == 0 && $capacitance_misses == 0 && ![llength $group_changes]} {
  # file copy keeps the input's time, which would leave the output older than its stamp
  file copy -force $::env(STAGE_IN) $output
  file mtime $output [clock seconds]
  puts "eco: nothing to repair, input passed on as $output"
  exit
}

global_route -start_incremental

# The chain buffers go in by the resizer's insert_buffer, which keeps the parasitics of the
# routed layout consistent; cells and nets made on the database directly stopped the repair below
# with EST-0104 (inconsistent parasitics state).
foreach {root change} $group_changes {
  set name [$root getName]
  set input [$root findITerm A]
  set root_held [$root isDoNotTouch]
  $root setDoNotTouch 0
  for {set k 0} {$k < $change} {incr k} {
    set feed [$input getNet]
    set feed_held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    set number [expr {[llength $delay_chains($name)] + 1}]
    while {[$block findInst clk_balance_${name}_$number] ne "NULL"} { incr number }
    lassign [inst_centre $root] x y
    set pin [sta::find_pin $name/A]
    if {$pin eq "" || $pin eq "NULL"} { error "eco: no timing pin $name/A" }
    insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] \
      -location [list [expr {$x - 1.0 * $number}] [expr {$y + 1.08}]] \
      -buffer_name clk_balance_${name}_$number -net_name clk_balance_${name}_$number
    $feed setDoNotTouch $feed_held
    [$input getNet] setSigType CLOCK
    lappend delay_chains($name) clk_balance_${name}_$number
    puts "eco: [[$input getNet] getName] buffered in front of $name"
  }
  $root setDoNotTouch $root_held
}
if {[llength $group_changes]} { place_new_cells }

# test_mode
# Case analysis holds test_mode, so the port buffering and every repair passed over its net. On
# t6 the port drove all 16 loads across the die (2.6 ns of slew at SS), and it got a buffer here;
# since t7 the floorplan buffers it, and the port drives one buffer, which is left as it is.
set test_mode_loads [llength [[$block findNet test_mode] getITerms]]
if {$test_mode_loads > 1} {
  set test_mode_pin [lindex [[$block findBTerm test_mode] getBPins] 0]
  set box [$test_mode_pin getBBox]
  insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name eco_test_mode_buffer \
    -net_name eco_test_mode -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
  place_new_cells
}
puts "eco: test_mode port drives $test_mode_loads pins"

# slew and capacitance
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

place_new_cells

# long nets over a partition
# Repair buffers a long net on its straight path, and a buffer that lands on a partition is
# legalized to its edge (51 um on c1), so a net that climbs the strip west of partition 0 keeps its
# length (b4, c1: 414 ps at SS from the band to a west pin). A net of one load over 150 um whose
# paths both cross a partition gets a buffer at the point of its path nearest the middle that lies
# on no partition, if that splits it into parts of at most three quarters of its length.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
proc on_block {x y} {
  global blocks
  foreach box $blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
  }
  return 0
}

# points of an L path 1 um apart, the vertical leg first or last, each as {x y distance}
proc path_points {x0 y0 x1 y1 vertical_first} {
  set step [ord::microns_to_dbu 1.0]
  set dx [expr {abs($x1 - $x0)}]
  set dy [expr {abs($y1 - $y0)}]
  set points {}
  for {set along 0} {$along <= $dx + $dy} {incr along $step} {
    set first [expr {$vertical_first ? $dy : $dx}]
    if {$along <= $first} {
      set leg $along
      set rest 0
    } else {
      set leg $first
      set rest [expr {$along - $first}]
    }
    if {$vertical_first} {
      set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
      set y [expr {$y0 + ($y1 > $y0 ? $leg : -$leg)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? $leg : -$leg)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    lappend points [list $x $y $along]
  }
  return $points
}

# names of new cells and nets start with a letter (eco, eco2, ...), as Verilog wants
set prefix [string map {7_ {}} $round]
set split 0
set limit [ord::microns_to_dbu 150.0]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  lassign $iterms driver load
  if {[$load isOutputSignal]} { lassign $iterms load driver }
  if {![$driver isOutputSignal] || ![$load isInputSignal]} continue
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= $limit} continue
  set crossings 0
  set best ""
  foreach vertical_first {1 0} {
    set crosses 0
    foreach point [path_points $x0 $y0 $x1 $y1 $vertical_first] {
      lassign $point x y along
      if {[on_block $x $y]} {
        set crosses 1
        continue
      }
      set longer [expr {max($along, $length - $along)}]
      if {$best eq "" || $longer < [lindex $best 0]} { set best [list $longer $x $y] }
    }
    incr crossings $crosses
  }
  if {$crossings < 2 || [lindex $best 0] > 0.75 * $length} continue
  lassign $best longer x y
  incr split
  set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  if {$pin eq "" || $pin eq "NULL"} { error "eco: no timing pin for [[$load getInst] getName]" }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${prefix}_split$split -net_name ${prefix}_split${split}_net
  puts [format "eco: %s split at (%.1f, %.1f) um, %.0f um from its driver" [$net getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $length]]
}
puts "eco: $split nets split"

# hold
# The flow's margin is kept, because a port's input delay counts from a mean clock arrival that
# moved by 7 ps between this session and sign-off's on the same layout.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5

place_new_cells
check_placement -verbose

eco_route $report_prefix $output

# fill, supplies and checks
set fillers {}
foreach flavour $flavours { lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }
filler_placement $fillers
global_connect

# global_connect skips held cells, and the tree stage's test-mode link repeaters are held
# without supplies (c1), so they are joined here
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} continue
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} continue
    $inst setDoNotTouch 0
    $iterm connect [$block findNet $supply]
    $inst setDoNotTouch 1
    puts "eco: [$inst getName]/$supply joined"
  }
}
check_placement -verbose
check_supplies 1
if {![design_is_routed]} { error "eco: the design has unrouted nets" }

write_db $output
