# Constraints of the small stand-in, in the top's form (ps, fF)

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# transmit and forwarded clocks
foreach p {0 1 2 3} {
  create_clock -name tx_clk$p -period 2469 [get_ports tx_clk$p]
  set_clock_uncertainty -setup 60 [get_clocks tx_clk$p]
  set_clock_uncertainty -hold 8 [get_clocks tx_clk$p]
  create_generated_clock -name fwd_clk$p -source [get_ports tx_clk$p] -divide_by 1 -invert [get_ports fwd_clk$p]
  set_clock_uncertainty 8 [get_clocks fwd_clk$p]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# core ports
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 556 [get_ports core_in]
set_input_delay {*}$core -min 0 [get_ports core_in]
set_output_delay {*}$core -max 556 [get_ports core_out]
set_output_delay {*}$core -min 0 [get_ports core_out]

# PHY outputs against their forwarded clocks
foreach p {0 1 2 3} {
  set phy_outputs [get_ports "phy${p}_data\[*\] phy${p}_ctrl\[*\]"]
  set_output_delay -clock fwd_clk$p -clock_fall -max -25 $phy_outputs
  set_output_delay -clock fwd_clk$p -clock_fall -min 25 $phy_outputs
  set_multicycle_path 0 -setup -to $phy_outputs
  set_multicycle_path -1 -hold -to $phy_outputs
}
