# Hasel-DSC top level, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl
set ports_of_engine {0 1 2 3}

# clocks: the tester drives every clock pin at 100 MHz
foreach {clock setup} {clk_core 30 clk_pix 100 pclk 250} {
  create_clock -name $clock -period 10000 [get_ports $clock]
  set_clock_uncertainty -setup $setup [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}
foreach p $ports_of_engine {
  create_clock -name tx_clk$p -period 10000 [get_ports tx_clk$p]
  set_clock_uncertainty -setup 60 [get_clocks tx_clk$p]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk$p]
  create_generated_clock -name fwd_clk$p -source [get_ports tx_clk$p] -divide_by 1 -invert [get_ports fwd_clk$p]
  set_clock_uncertainty 8 [get_clocks fwd_clk$p]
}

# test mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan enable selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_pix_n rst_apb_n rst_tx0_n rst_tx1_n rst_tx2_n rst_tx3_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partitions' and memories' input pins carry no slew limit of their own, so repair would leave
# a long net into them at any slew. They are held to the cells' 320 ps.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The input FIFOs and line buffers have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]

# every port gets half the shift period against its own clock
set core [at_mean_arrival clk_core]
set pixel [at_mean_arrival clk_pix]
set apb [at_mean_arrival pclk]
set core_chains {}
foreach p $ports_of_engine {
  for {set chain [expr {23 * $p}]} {$chain < 23 * $p + 22} {incr chain} { lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
}
for {set chain 92} {$chain <= 100} {incr chain} { lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]" }

set pixel_ports [get_ports {pix*_data[*] pix*_sof pix*_sol pix*_valid pix*_ready scan_in[101] scan_out[101]}]
set apb_ports [get_ports {apb_* scan_in[102] scan_in[103] scan_out[102] scan_out[103]}]
foreach {arrival group} [list $core [get_ports $core_chains] $pixel $pixel_ports $apb $apb_ports] {
  set inputs [get_ports -quiet $group -filter "direction == input"]
  set outputs [get_ports -quiet $group -filter "direction == output"]
  set_input_delay {*}$arrival -max 5000 $inputs
  set_input_delay {*}$arrival -min 0 $inputs
  set_output_delay {*}$arrival -max 5000 $outputs
  set_output_delay {*}$arrival -min 0 $outputs
}

# transmit chains and PHY pins
foreach p $ports_of_engine {
  set transmit [at_mean_arrival tx_clk$p]
  set chain [expr {23 * $p + 22}]
  set_input_delay {*}$transmit -max 5000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$transmit -min 0 [get_ports "scan_in\[$chain\]"]
  set outputs [get_ports "scan_out\[$chain\] phy${p}_data\[*\] phy${p}_ctrl\[*\]"]
  set_output_delay {*}$transmit -max 5000 $outputs
  set_output_delay {*}$transmit -min 0 $outputs
}

# clock-domain crossings, bounded as in functional mode
# Shift moves no data between the domains, but the crossings' paths stay bounded so that
# nothing is left unconstrained.
set synchronizers [get_pins */sync_stage1*/D]
set_max_delay 10000 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# Handshake words are held until acknowledged, as in functional mode.
set held_words [get_cells */held_data*]
set_max_delay 10000 -ignore_clock_latency -from $held_words
# This also cuts the words' true shift paths to the next flop of each chain, which only
# scripts/exceptions_hold.tcl times, with the cut lifted.
set_false_path -hold -from $held_words
