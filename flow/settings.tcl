# Cells and layers of the stages after placement

# Flops and clock cells stay in the base flavour. Flops without a scan twin and the smallest
# drive strengths are kept out, as in placement.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* SDF*_L SDF*_SL DFF*_L DFF*_SL DHL* DLL* *DC*_ASAP7*}]

switch $level {
  port_engine { set top_layer M6 }
  hasel_dsc { set top_layer M7 }
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# The platform estimates clock wires at 51 ohm/um, which is M1's resistance. Clock nets are
# routed on M4 and above, so they are estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# clock cells
# The trees are LVT, a fifth faster than RVT at SS, because the insertion of the partition's
# tree and the top's trunk together is bound by the 600 ps target.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L

# Hold repair leaves this much in every block, since flat timing reads a few ps worse.
set hold_margin 10
