# Shift mode with a hold cut on a held word, which also cuts its true shift path (ps, fF)
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports {scan_in d}]
set_output_delay -clock clk 0 [get_ports scan_out]
set_load 10 [all_outputs]

# The word is held for another clock, so its hold check is cut, and the cut also takes the
# scan path to the next flop of its chain.
set held_words [get_cells u_word]
set_false_path -hold -from $held_words
