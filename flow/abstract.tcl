# Abstract views of the placed partition for the top: LEF, and Liberty for one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.

set output $::env(STAGE_OUT)
if {[regexp {_(slow|fast)\.lib$} $output -> corner]} {
  set corners [list $corner]
} else {
  set corners {slow}
}
source flow/open.tcl

# no driving cell, whose delay would be counted into every arc of the view
set ::flow_abstract 1
set ::flow_test_inputs_free 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The view carries the forwarded clock as an output of tx_clk, so that the top can trace its own
# generated clock from tx_clk through the partition.
delete_clock [get_clocks fwd_clk]
set_output_delay -clock tx_clk 0 [get_ports fwd_clk]

# The resets get a clock here, so that the view has a check at each reset pin that the top's
# own bounds can hold.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock tx_clk 0 [get_ports rst_tx_n]

if {[file extension $output] eq ".lib"} {
  write_timing_model -cell_name port_engine $output
} else {
  write_abstract_lef -bloat_occupied_layers $output
}
