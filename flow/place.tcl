# Placement, scan chains and first repair

source flow/open.tcl
source flow/scan.tcl
source flow/checks.tcl
source flow/outstage.tcl
set ::flow_test_inputs_free 1
read_sdc_strict $::env(SDC)

set block [ord::get_db_block]
suppress_message PPL 70

# Until the clock tree is built the PHY window compares propagated data with an ideal forwarded
# clock, so placement repair leaves those outputs to the tree's stage.
set_false_path -to [get_ports {phy*_data[*] phy*_ctrl[*]}]

# stage checks before placement
check_supplies 0
if {$level eq "port_engine"} {
  protect_output_stage
}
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
# The top places without the timing-driven mode, whose trial buffering crashed there (after
# RSZ-2008); its repair follows placement as in the partition.
set quick [expr {[info exists ::env(FLOW_CI)] && $::env(FLOW_CI) eq "1"}]
if {$quick || $level eq "hasel_dsc"} {
  global_placement -density 0.62 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
}

# scan chains by location
switch $level {
  port_engine {
    scan_stitch [list \
      [list clk_core {*}[scan_ports 0 21]] \
      [list tx_clk {*}[scan_ports 22 22]]] 700
    protect_output_flops
  }
  hasel_dsc {
    # the partitions' chains pass through; the top's own are 92 to 103
    set pairs {}
    for {set p 0} {$p < 4} {incr p} {
      for {set k 0} {$k < 23} {incr k} {
        lappend pairs [list "u_port$p/scan_out\[$k\]" "scan_out\[[expr {23 * $p + $k}]\]"]
      }
    }
    scan_pass_through $pairs
    scan_stitch [list \
      [list clk_core {*}[scan_ports 92 100]] \
      [list clk_pix {*}[scan_ports 101 101]] \
      [list pclk {*}[scan_ports 102 103]]] 700
  }
}

check_constrained
write_db $run_dir/$level/4_1_global.odb

# The top's PHY pins are driven by the band buffers placed at the floorplan, one for each pin,
# because another buffer would add its own delay to one pin of the port's window. Their nets are
# kept from every later repair.
if {$level eq "hasel_dsc"} {
  set_dont_touch [get_nets {phy*_data[*] phy*_ctrl[*] fwd_clk*}]
}

# buffers at the ports, then electrical and timing repair on estimated wires
if {!$quick} {
  estimate_parasitics -placement
  buffer_ports -inputs -outputs
  repair_design
  repair_timing -setup -repair_tns 100 -max_passes 10
}
detailed_placement
global_connect

# The database is written before the last checks, and takes its stage name only once they pass.
write_db $::env(STAGE_OUT).unchecked
check_placement -verbose
if {$level eq "port_engine"} {
  check_output_stage
}
check_supplies 1

# reports at the slow corner
set report_prefix $run_dir/$level/reports/4_place
source flow/report.tcl

file rename -force $::env(STAGE_OUT).unchecked $::env(STAGE_OUT)
