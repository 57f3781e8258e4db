# Every data multiplexer's inverted select carries 100 fF more, so its NAND gate switches
# hundreds of picoseconds late and a flop's output moves before the select has switched. The
# output-multiplexer check must fail on it.
foreach mux [get_cells -hierarchical *u_outstage/g_pin*u_outmux/u_mux] {
  set_load 100 [get_nets -of_objects [get_pins [get_full_name $mux]/B1]]
}
