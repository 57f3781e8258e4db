# port_engine floorplan

source flow/open.tcl
source flow/scan.tcl
source flow/pins.tcl
source flow/outstage.tcl
set ::flow_test_inputs_free 1
read_sdc $::env(SDC)

set block [ord::get_db_block]

# scan flops first, so the outline counts their area
scan_replace scan_en

# outline
# The outline was derived once from the synthesized cell area at 54% starting utilization
# (r4: 10,877.2 um2 of cells, 561.8 um2 of macros) and is held since, so that the top's
# floorplan and the partition's pins stay put while the partition is rebuilt.
set utilization 0.54
set margin 1.08
set core_width 162.76
set core_height 130.14
set row 0.270
set site 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.1f [expr {100 * $start}]]% used"
if {abs($start - $utilization) > 0.01} {
  error "floorplan: starting utilization [format %.1f [expr {100 * $start}]]% is off the target of 54%, so the outline must be derived again"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# rate buffers against the south edge, either side of the transmitter
# Their pins are all on one edge, so the west one is mirrored to face the transmitter too.
# Slice A's buffer goes west, as the PHY word order starts with slice A.
set transmitter_width 24.0
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend buffers [list [$inst getName] $inst] }
}
if {[llength $buffers] != 2} { error "floorplan: expected two rate buffers, found [llength $buffers]" }
lassign [lsort -index 0 $buffers] west east
set middle [expr {$margin + $core_width / 2}]
set buffer_width [ord::dbu_to_microns [[[lindex $west 1] getMaster] getWidth]]
set west_x [expr {round(($middle - $transmitter_width / 2 - $buffer_width) / $site) * $site}]
set east_x [expr {round(($middle + $transmitter_width / 2) / $site) * $site}]
place_macro -macro_name [lindex $west 0] -location [list $west_x $margin] -orientation MY
place_macro -macro_name [lindex $east 0] -location [list $east_x $margin] -orientation R0

# keep-out around each buffer, wide enough for a tap column and its hold buffers on the pin side
set halo 1.08
foreach entry [list $west $east] {
  set box [[lindex $entry 1] getBBox]
  set halo_dbu [ord::microns_to_dbu $halo]
  set blockage [odb::dbBlockage_create $block \
    [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}

# PHY pins on the south edge between the buffers, tx_clk and the forwarded clock in the middle
# of the data, so the output stage's select drivers sit halfway along it
set south_from [expr {$west_x + $buffer_width + 1.0}]
set south_to [expr {$east_x - 1.0}]
set phy [ports_in_order {rst_tx_n phy_ctrl[*]}]
set low_data [lrange [ports_in_order {phy_data[*]}] 0 7]
set high_data [lrange [ports_in_order {phy_data[*]}] 8 15]
place_pin_row [concat $phy $low_data [get_ports tx_clk] [get_ports fwd_clk] $high_data] M5 south $south_from $south_to

# everything else on the north edge, ordered as the top's partners sit from west to east:
# parameter broadcast and chunk scheduler by the west edge, clock and scan, the line buffers
# and their spine, then the input FIFO
set die_width [expr {$core_width + 2 * $margin}]
set groups {
  {cfg_wr_valid cfg_wr_addr[*] cfg_wr_data[*]}
  {cs_mark[*] cs_release cs_sof_ready cs_sof_go cs_abort cs_err[*] cs_busy}
  {test_mode scan_en scan_in[*] scan_out[*] clk_core rst_core_n}
  {lb_rd_valid lb_rd_slice lb_rd_addr[*] lb_rd_data[*]}
  {lb_wr_valid lb_wr_slice lb_wr_addr[*] lb_wr_data[*]}
  {in_valid in_ready in_data[*]}
}
set north_ports {}
foreach group $groups { lappend north_ports [ports_in_order $group] }
set total 0
foreach ports $north_ports { incr total [llength $ports] }
set gap 1.0
set usable [expr {$die_width - 2 * $margin - $gap * ([llength $groups] - 1)}]
set from $margin
foreach ports $north_ports {
  set to [expr {$from + $usable * [llength $ports] / double($total)}]
  place_pin_row $ports M5 north $from $to
  set from [expr {$to + $gap}]
}

# taps and tie cells
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# output stage at the PHY pins
place_output_stage

# test-mode distribution
# Functional timing holds test_mode constant, so port buffering and repair pass over its net
# (r6: 365.7 ps of slew at the output stage, 130 um from the pin). A root buffer drives one
# buffer for each group of loads, which the placer puts beside them.
set test_net [[$block findBTerm test_mode] getNet]
set groups {}
foreach iterm [$test_net getITerms] {
  set path [split [[$iterm getInst] getName] /]
  dict lappend groups [join [lrange $path 0 end-1] /] $iterm
}
set db [ord::get_db]
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_R] u_test_mode_root]
set root_net [odb::dbNet_create $block u_test_mode_root_net]
[$root findITerm A] connect $test_net
[$root findITerm Y] connect $root_net
set index 0
foreach group [lsort [dict keys $groups]] {
  set buffer [odb::dbInst_create $block $buffer_master u_test_mode_$index]
  set net [odb::dbNet_create $block u_test_mode_${index}_net]
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}
puts "floorplan: test_mode buffered for $index groups of loads"

write_db $::env(STAGE_OUT)
