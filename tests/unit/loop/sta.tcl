# Timing of the quick pe_code netlist at SS with a 1.111 ns clock (ideal clock, no wires).
foreach f [glob build/loop/lib/*_RVT_SS*.lib] { read_liberty $f }
read_verilog build/loop/synth/pe_code.v
link_design pe_code
create_clock -name clk_core -period 1111 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk_core]
set_input_delay 200 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 200 -clock clk_core [all_outputs]
set_load 2.0 [all_outputs]
set_timing_derate -late 1.05
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end > build/loop/synth/ends.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 0 > build/loop/synth/paths.txt
report_tns
report_wns
