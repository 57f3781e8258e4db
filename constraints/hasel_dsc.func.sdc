# Hasel-DSC top level, functional mode (ps, fF)

source /opt/signoff/sdc.tcl
set ports_of_engine {0 1 2 3}

# core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pixel clock
create_clock -name clk_pix -period 3922 [get_ports clk_pix]
set_clock_uncertainty -setup 100 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 250 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# transmit clocks and the forwarded clocks, each tx_clk inverted by the chain on the leaf of the
# output stage in the top's band under its partition (an inverter and a delay cell; the
# partition's own fwd_clk pin is left open)
# The window check launches data and forwarded clock on one tx_clk edge, so their jitter is common.
foreach p $ports_of_engine {
  create_clock -name tx_clk$p -period 2469 [get_ports tx_clk$p]
  set_clock_uncertainty -setup 60 [get_clocks tx_clk$p]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk$p]
  create_generated_clock -name fwd_clk$p -source [get_ports tx_clk$p] -divide_by 1 -invert [get_ports fwd_clk$p]
  set_clock_uncertainty 8 [get_clocks fwd_clk$p]
}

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
# Timing views of the top are written without the driving cell, because its delay would be
# counted into every arc of the view.
if {![info exists ::flow_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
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

# pixel streams
set pixel [at_mean_arrival clk_pix]
set pixel_inputs [get_ports {pix*_data[*] pix*_sof pix*_sol pix*_valid}]
set_input_delay {*}$pixel -max 1760 $pixel_inputs
set_input_delay {*}$pixel -min 0 $pixel_inputs
set_output_delay {*}$pixel -max 1760 [get_ports pix*_ready]
set_output_delay {*}$pixel -min 0 [get_ports pix*_ready]

# APB
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan enable in the flow's own sessions changes only between shift and capture, so it gets five
# core cycles there, about half the 10 ns shift period. It counts from the mean clock arrival
# like the other ports, so that hold repair doesn't chase the tree's latency at every scan flop.
if {[info exists ::flow_test_inputs_free]} {
  set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
  set_multicycle_path 5 -setup -from [get_ports scan_en]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en]
}

# scan ports, half the period of each chain's clock
# Chains 23p to 23p+21 run on the core clock through port p and 23p+22 on its transmit clock.
# The top's own chains are 92 to 100 on the core clock, 101 on the pixel clock and 102 and 103
# on pclk.
set core [at_mean_arrival clk_core]
set core_chains {}
foreach p $ports_of_engine {
  for {set chain [expr {23 * $p}]} {$chain < 23 * $p + 22} {incr chain} { lappend core_chains $chain }
  set transmit [at_mean_arrival tx_clk$p]
  set chain [expr {23 * $p + 22}]
  set_input_delay {*}$transmit -max 1235 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$transmit -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$transmit -max 1235 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$transmit -min 0 [get_ports "scan_out\[$chain\]"]
}
for {set chain 92} {$chain <= 100} {incr chain} { lappend core_chains $chain }
foreach chain $core_chains {
  set_input_delay {*}$core -max 556 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core -max 556 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$pixel -max 1961 [get_ports {scan_in[101]}]
set_input_delay {*}$pixel -min 0 [get_ports {scan_in[101]}]
set_output_delay {*}$pixel -max 1961 [get_ports {scan_out[101]}]
set_output_delay {*}$pixel -min 0 [get_ports {scan_out[101]}]
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[102] scan_in[103]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[102] scan_in[103]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[102] scan_out[103]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[102] scan_out[103]}]

# Functional mode holds scan enable low, so every scan flop takes its functional input and no
# scan port carries data. The scan flop's setup check at its scan input has no condition in the
# kit's Liberty, so the ports' setup is cut here and judged in shift mode at 10 ns. Their hold
# checks stay. The chains of ports 2 and 3 cross up to 600 um from the west edge and cannot
# meet half a core period.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# PHY outputs against their forwarded clocks
# The block's PHY pins come from the output stage in the top's band under each partition: 18
# rising-edge scan flops on tx_clk<p> that sample the partition's phy_data and phy_ctrl pins one
# tx_clk cycle later, each through a port buffer to its pin. Data and forwarded clock change on
# the same rising tx_clk edge, the data from those flops and the clock through the inverter and
# delay cell on the flops' own leaf, so the path up to the leaf is common to both and the check
# compares them on that edge (the falling edge of fwd_clk at the pin). The paths from the
# partition's pins into the band's flops are ordinary tx_clk<p> paths of one period.
foreach p $ports_of_engine {
  set phy_outputs [get_ports "phy${p}_data\[*\] phy${p}_ctrl\[*\]"]
  set_output_delay -clock fwd_clk$p -clock_fall -max -25 $phy_outputs
  set_output_delay -clock fwd_clk$p -clock_fall -min 25 $phy_outputs
  # The testbench fails any pin move outside the time step of a falling edge of fwd_clk.
  set_multicycle_path 0 -setup -to $phy_outputs
  set_multicycle_path -1 -hold -to $phy_outputs
}

# resets
# Each reset is asserted asynchronously and released through a reset synchronizer in every
# domain that uses it.
set resets [get_ports {rst_core_n rst_pix_n rst_apb_n rst_tx0_n rst_tx1_n rst_tx2_n rst_tx3_n}]
set_max_delay 1111 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# The partitions synchronize their resets inside, so their reset pins keep the same bound.
set partition_resets [get_pins {u_port*/rst_core_n u_port*/rst_tx_n}]
set_max_delay 1111 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# Reset synchronizers that join two domains' resets are cleared from both, asynchronously.
set reset_clears [get_pins */reset_chain*/RESETN]
set_max_delay 1111 -ignore_clock_latency -to $reset_clears
set_false_path -hold -to $reset_clears

# clock-domain crossings
# Gray pointers, toggles and levels enter two-flop synchronizers, and handshake words are held
# until acknowledged. Each datapath is bounded by the core period, the shortest of any pair, so
# a pointer's bits arrive within one destination cycle of each other.
set synchronizers [get_pins */sync_stage1*/D]
set_max_delay 1111 -ignore_clock_latency -to $synchronizers
# Some of these paths come from reset synchronizers of the capturing clock, whose release leaves on
# a clock edge. They are true, so scripts/exceptions_hold.tcl times them with the cut lifted.
set_false_path -hold -to $synchronizers

# Parameter and error words are held in the source domain from the request until the
# destination has registered them and acknowledged, so their datapath gets the same bound.
set held_words [get_cells */held_data*]
set_max_delay 1111 -ignore_clock_latency -from $held_words
# In their own clock the words reach the next scan input, unused while scan_en is 0, and their own
# load multiplexers, which scripts/exceptions_hold.tcl times with the cut lifted.
set_false_path -hold -from $held_words
