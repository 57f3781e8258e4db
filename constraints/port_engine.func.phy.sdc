# port_engine, functional mode: the PHY output stage's falling select edge (ps)
# Read after constraints/port_engine.func.sdc wherever the PHY window is timed.

# At the falling edge the select moves back to the rising-edge flop while both inputs hold the
# same word, so no pin moves there. The testbench fails any pin change while tx_clk is low.
set_false_path -fall_from [get_clocks tx_clk] -to [get_ports {phy_data[*] phy_ctrl[*]}]
