# port_engine, functional mode (ps, fF)

# core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# transmit clock
create_clock -name tx_clk -period 2469 [get_ports tx_clk]
set_clock_uncertainty -setup 60 [get_clocks tx_clk]
set_clock_uncertainty -hold 8 [get_clocks tx_clk]

# forwarded clock, tx_clk inverted by an inverter and a delay cell
# The window check launches data and forwarded clock on one tx_clk edge, so their jitter is common.
create_generated_clock -name fwd_clk -source [get_ports tx_clk] -divide_by 1 -invert [get_ports fwd_clk]
set_clock_uncertainty 8 [get_clocks fwd_clk]

# test inputs
# functional clock gating and synchronized resets
set_case_analysis 0 [get_ports test_mode]

# Functional mode holds scan enable low. The flow's own sessions set flow_test_inputs_free and
# let it switch, so that scan paths are timed and repaired too (see the core interfaces).
if {![info exists ::flow_test_inputs_free]} {
  # every scan flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Timing views for the top are written without the driving cell, because its delay would be
# counted into every arc of the view.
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

# core interfaces to the top
# The top's registers and wires take 60% of the period, so the partition keeps 40%.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {in_data[*] lb_rd_data[*] cs_release cs_sof_go cs_abort cfg_wr_*}]
set core_outputs [get_ports {in_ready lb_rd_valid lb_rd_slice lb_rd_addr[*] lb_wr_* cs_mark[*] cs_sof_ready cs_err[*] cs_busy}]
set_input_delay {*}$core -max 667 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# The top drives in_valid straight from its FIFO's head register, so its share is the
# clock-to-output and the wire, and the partition keeps half the period for it.
set_input_delay {*}$core -max 556 [get_ports in_valid]
set_input_delay {*}$core -min 0 [get_ports in_valid]
set_output_delay {*}$core -max 667 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Scan enable in the flow's own sessions changes only between shift and capture, so it gets five
# core cycles there, about half the 10 ns shift period. It counts from the mean clock arrival
# like the other ports, so that hold repair doesn't chase the tree's latency at every scan flop.
if {[info exists ::flow_test_inputs_free]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en]
}

# scan ports, chains 0 to 21 on the core clock and chain 22 on the transmit clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 667 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 667 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# transmit chain
set transmit [at_mean_arrival tx_clk]
set_input_delay {*}$transmit -max 1482 [get_ports {scan_in[22]}]
set_input_delay {*}$transmit -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$transmit -max 1482 [get_ports {scan_out[22]}]
set_output_delay {*}$transmit -min 0 [get_ports {scan_out[22]}]

# PHY outputs
# The top's band samples these pins again on its own tx_clk<p> leaf one cycle later, and times
# the window against fwd_clk<p> on its own cells, so here they are ordinary transmit outputs.
set phy_outputs [get_ports {phy_data[*] phy_ctrl[*]}]
set_output_delay {*}$transmit -max 1482 $phy_outputs
set_output_delay {*}$transmit -min 0 $phy_outputs

# resets
# Each reset is asserted asynchronously and released through a reset synchronizer in its domain.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# The transmit-side reset synchronizer is also cleared from core registers (abort and core
# reset), which are asynchronous to tx_clk.
set reset_clears [get_pins */reset_chain*/RESETN]
set_max_delay 1111 -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears

# clock-domain crossings between clk_core and tx_clk
# Gray pointers, toggles and levels enter two-flop synchronizers. Their datapath is bounded by
# the core period so a pointer's bits arrive within one destination cycle of each other.
set synchronizers [get_pins */sync_stage1*/D]
set_max_delay 1111 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# Frame descriptors are written into their flop FIFO before its write pointer moves and are
# read only behind the synchronized pointer, so their datapath gets the same bound.
set descriptors [get_cells */u_desc/entries*]
set_max_delay 1111 -ignore_clock_latency -from $descriptors
# Their hold is cut only towards tx_clk. In clk_core they reach only the next scan input, whose
# hold is timed, so that the shift paths get their repair here.
set_false_path -hold -from $descriptors -to [get_clocks tx_clk]
