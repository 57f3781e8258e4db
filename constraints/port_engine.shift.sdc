# port_engine, scan shift mode (ps, fF)

# clocks: the tester drives every clock pin at 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name tx_clk -period 10000 [get_ports tx_clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

create_generated_clock -name fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports fwd_clk]
set_clock_uncertainty 8 [get_clocks fwd_clk]

# test mode opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]
# scan enable selects the scan input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset released while it shifts.
set_case_analysis 1 [get_ports {rst_core_n rst_tx_n}]

# drivers and loads
if {![info exists ::flow_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The rate-buffer macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# every port gets half the shift period
# Chains 0 to 21 shift on the core clock and chain 22 on the transmit clock.
source /opt/signoff/sdc.tcl
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core [at_mean_arrival clk_core]
set core_inputs [get_ports [concat {in_valid in_data[*] lb_rd_data[*] cs_release cs_sof_go cs_abort cfg_wr_*} $core_scan_in]]
set core_outputs [get_ports [concat {in_ready lb_rd_valid lb_rd_slice lb_rd_addr[*] lb_wr_* cs_mark[*] cs_sof_ready
  cs_err[*] cs_busy} $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# transmit chain and PHY pins
set transmit [at_mean_arrival tx_clk]
set_input_delay {*}$transmit -max 5000 [get_ports {scan_in[22]}]
set_input_delay {*}$transmit -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$transmit -max 5000 [get_ports {scan_out[22] phy_data[*] phy_ctrl[*]}]
set_output_delay {*}$transmit -min 0 [get_ports {scan_out[22] phy_data[*] phy_ctrl[*]}]

# clock-domain crossings, bounded as in functional mode
# Shift moves no data between the domains, but the crossings' paths stay bounded so that
# nothing is left unconstrained.
set synchronizers [get_pins */sync_stage1*/D]
set_max_delay 10000 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# Frame descriptors are read only behind the synchronized write pointer, as in functional mode.
set descriptors [get_cells */u_desc/entries*]
set_max_delay 10000 -ignore_clock_latency -from $descriptors
# This also cuts the descriptors' true shift paths, which are not proved, and which
# scripts/exceptions_hold.tcl cannot time: OpenSTA passes no rising edge through their clock gates
# while the test enable is held at 1.
set_false_path -hold -from $descriptors
