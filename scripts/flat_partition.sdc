# Exceptions inside each partition for flat timing of the top (ps)
# The top's constraints time a partition through its Liberty view, which carries these already.
# Linked flat, every instance needs them under its own name, as the partition's constraints give
# them. Instance u_port<p> drives the pins of PHY p.

set flat_exceptions {}
foreach partition [get_cells -filter "ref_name == port_engine" *] {
  set inst [get_full_name $partition]
  regexp {(\d+)$} $inst -> p
  set phy_outputs [get_ports "phy${p}_data\[*\] phy${p}_ctrl\[*\]"]

  # A data input of a pin's multiplexer changes only while the other input is selected, and at
  # the falling select edge both inputs hold the same word. The testbench asserts both.
  dict set flat_exceptions $inst mux_pins [llength [get_pins -quiet "$inst/*g_pin*/u_mux/A1"]]
  set_false_path -through [get_pins "$inst/*g_pin*/u_mux/A2 $inst/*g_pin*/u_mux/B2 $inst/*g_pin*/u_mux/C1 $inst/*g_pin*/u_mux/C2"] \
    -to $phy_outputs
  set_false_path -fall_from [get_clocks tx_clk$p] -through [get_pins "$inst/*g_pin*/u_mux/A1 $inst/*g_pin*/u_mux/B1"] \
    -to $phy_outputs

  # transmit-side reset synchronizer cleared from the core domain
  set reset_clears [get_pins -quiet $inst/*reset_chain*/RESETN]
  dict set flat_exceptions $inst reset_clears [llength $reset_clears]
  if {[llength $reset_clears]} {
    set_max_delay 1111 -ignore_clock_latency -to $reset_clears
    set_false_path -hold -to $reset_clears
  }

  # Gray pointers and levels into two-flop synchronizers
  set synchronizers [get_pins -quiet $inst/*sync_stage1*/D]
  dict set flat_exceptions $inst synchronizers [llength $synchronizers]
  if {[llength $synchronizers]} {
    set_max_delay 1111 -ignore_clock_latency -to $synchronizers
    set_false_path -hold -to $synchronizers
  }

  # frame descriptors, read only behind the synchronized write pointer
  set descriptors [get_cells -quiet $inst/*u_desc/entries*]
  dict set flat_exceptions $inst descriptors [llength $descriptors]
  if {[llength $descriptors]} {
    set_max_delay 1111 -ignore_clock_latency -from $descriptors
    set_false_path -hold -from $descriptors
  }
}
