# Placement, scan chains and first repair

source flow/open.tcl
source flow/scan.tcl
source flow/checks.tcl
set ::flow_test_inputs_free 1
read_sdc_strict $::env(SDC)

set block [ord::get_db_block]
suppress_message PPL 70

# stage checks before placement
check_supplies 0
switch $level {
  port_engine { check_macros {R0 MY} }
  hasel_dsc { check_macros {R0 MY} }
}

# cells the flow may add or swap in
# Flops and clock cells stay in the base flavour. Flops without a scan twin and the smallest
# drive strengths are kept out.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*_L SDF*_SL DFF*_L DFF*_SL DHL* DLL* *DC*_ASAP7*}]

# routing layers
switch $level {
  port_engine { set top_layer M6 }
  hasel_dsc { set top_layer M7 }
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# global placement
# Continuous integration stops after legalizing a plain global placement, which is enough for
# the stage checks and the early sign-off.
set quick [expr {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI) eq "1"}]
if {$quick} {
  global_placement -density 0.62 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
}

# scan chains by location
switch $level {
  port_engine {
    scan_stitch {
      {clk_core {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}}
      {tx_clk {scan_in[8]} {scan_out[8]}}
    } 700
  }
}

check_constrained

# buffers at the ports, then electrical and timing repair on estimated wires
if {!$quick} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 10
}
detailed_placement
check_placement -verbose
check_supplies 1

# reports at the slow corner
estimate_parasitics -placement
set reports $run_dir/$level/reports
file mkdir $reports
report_worst_slack -max -corner slow > $reports/4_place_wns.txt
report_tns -corner slow >> $reports/4_place_wns.txt
foreach clock {clk_core tx_clk fwd_clk clk_pix pclk} {
  if {![llength [get_clocks -quiet $clock*]]} continue
  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -path_group $clock -fields {fanout cap slew} -digits 1 > $reports/4_place_$clock.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.txt
report_design_area > $reports/4_place_area.txt

write_db $::env(STAGE_OUT)
