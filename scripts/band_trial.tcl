# What-if of the PHY output stage in the top's band, on a routed top with its partitions by their
# views: port 0's 18 pin flops, the forwarded clock's chain and their leaf are added beside the
# port buffers, which then take them instead of the partition's pins. The partition's outputs feed
# the new flops. The routed nets keep their extracted parasitics, and the new nets get lumped loads.
# Environment: CORNER, CHAIN (the chain's cells from the leaf, default INVx1 HB3xp67).

set corners [list $::env(CORNER)]
source flow/open.tcl
source flow/checks.tcl

set block [ord::get_db_block]
set chain_cells [expr {[info exists ::env(CHAIN)] ? $::env(CHAIN) : "INVx1 HB3xp67"}]

proc add_cell {master name x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} { error "band trial: no cell $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc port_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "band trial: no port buffer $name" }
  $inst setDoNotTouch 0
  [[$inst findITerm A] getNet] setDoNotTouch 0
  return $inst
}

# leaf, one row above the forwarded clock's port buffer
set fwd_buffer [port_buffer u_outbuf_fwd_clk0]
set x0 [ord::dbu_to_microns [[$fwd_buffer getBBox] xMin]]
set y0 [ord::dbu_to_microns [[$fwd_buffer getBBox] yMin]]
set leaf [add_cell BUFx12_ASAP7_75t_L u_band_leaf $x0 [expr {$y0 + 1.08}]]
[$leaf findITerm A] connect [[$block findBTerm tx_clk0] getNet]
set leaf_net [odb::dbNet_create $block band_leaf]
[$leaf findITerm Y] connect $leaf_net
set short_nets {}

# forwarded clock chain
set source $leaf_net
set x $x0
foreach cell $chain_cells {
  set inst [add_cell ${cell}_ASAP7_75t_SL u_band_fwd_$cell $x [expr {$y0 + 0.81}]]
  set net [odb::dbNet_create $block band_fwd_$cell]
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  lappend short_nets $net
  set source $net
  set x [expr {$x + 0.5}]
}
[$fwd_buffer findITerm A] disconnect
[$fwd_buffer findITerm A] connect $source

# pin flops, in the second and third rows above their port buffers
set index 0
set suffixes {ctrl_0 ctrl_1}
for {set bit 0} {$bit < 16} {incr bit} { lappend suffixes data_$bit }
foreach suffix $suffixes {
  set buffer [port_buffer u_outbuf_phy0_$suffix]
  set x [ord::dbu_to_microns [[$buffer getBBox] xMin]]
  set y [ord::dbu_to_microns [[$buffer getBBox] yMin]]
  set flop [add_cell DFFHQNx1_ASAP7_75t_SL u_band_flop_$suffix $x [expr {$y + 0.27 * (1 + $index % 2)}]]
  set partition_net [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  set net [odb::dbNet_create $block band_pin_$suffix]
  [$flop findITerm QN] connect $net
  [$buffer findITerm A] connect $net
  [$flop findITerm D] connect $partition_net
  [$flop findITerm CLK] connect $leaf_net
  lappend short_nets $net
  incr index
}
if {$index != 18} { error "band trial: $index pin flops, not 18" }

# timing
set ::clock_tree_built 1
read_sdc_strict constraints/hasel_dsc.func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $::env(CORNER) $::env(RUN_DIR)/hasel_dsc/6_final.spef

# The leaf spans one port's 21 um; the other new nets lie within a few rows.
set_load 6.0 [get_nets band_leaf]
foreach net $short_nets { set_load 0.5 [get_nets [$net getName]] }

set port0 [get_ports {phy0_data[*] phy0_ctrl[*]}]
set port1 [get_ports {phy1_data[*] phy1_ctrl[*]}]
puts "band trial: chain $chain_cells, corner $::env(CORNER)"
puts "== port 0, the stage in the band"
report_checks -path_delay max -to $port0 -format full_clock_expanded -digits 1
report_checks -path_delay min -to $port0 -format full_clock_expanded -digits 1
puts "== port 1, the stage in the partition"
report_checks -path_delay max -to $port1 -format end -digits 1
report_checks -path_delay min -to $port1 -format end -digits 1
puts "== partition pins into the band's flops"
report_checks -path_delay max -to [get_pins u_band_flop_*/D] -format end -digits 1
report_checks -path_delay min -to [get_pins u_band_flop_*/D] -format end -digits 1
proc worst {check pins} {
  set path [lindex [find_timing_paths -path_delay $check -to $pins] 0]
  if {$path eq ""} { error "band trial: no $check path to [get_full_name [lindex $pins 0]]" }
  return [get_property $path slack]
}
puts [format "band trial: %s, %s: port 0 (band) setup %.1f ps, hold %.1f ps; port 1 (partition) setup %.1f ps, hold %.1f ps" \
  $::env(CORNER) $chain_cells [worst max $port0] [worst min $port0] [worst max $port1] [worst min $port1]]
