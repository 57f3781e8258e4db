# port_engine, functional mode: the PHY output stage as the timing views see it
# Read after constraints/port_engine.func.sdc when the views are written, in place of the output
# stage's own file. write_timing_model keeps every arrival at a pin, whatever path exception it
# carries, so the stage's cut arcs are disabled here instead of made false.

# unselected multiplexer inputs
# A data input of a pin's multiplexer changes only while the other input is selected, so its arc
# never moves the pin. The testbench asserts this on every pin.
set data_muxes [get_cells -hierarchical {*g_pin*.u_outmux/u_mux}]
foreach input {A2 B2 C1 C2} {
  set_disable_timing -from $input -to Y $data_muxes
}

# falling select edge
# At the falling edge of tx_clk both inputs hold the same word, so no data pin moves there. The
# testbench fails any pin change while tx_clk is low. The forwarded clock keeps both edges.
set data_selects [get_pins -hierarchical {*g_pin*.u_outmux/u_select_high/A
                                         *g_pin*.u_outmux/u_select_low/A}]
set_case_analysis rising $data_selects

# 16 data and 2 control pins, each with its own multiplexer and two select gates
if {[llength $data_muxes] != 18 || [llength $data_selects] != 36} {
  error "views: [llength $data_muxes] multiplexers and [llength $data_selects] select pins found"
}
