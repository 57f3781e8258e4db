# PHY output multiplexers: the select settles before either input flop's output moves
#
# openroad -no_init -exit scripts/check_outmux.tcl, with
#   LEVEL=port_engine STAGE_IN=<odb> RUN_DIR=<run folder> THREADS=<n> CORNER=slow|fast
#   SPEF=<routed parasitics of that corner, or "placement" for estimated wires>
#   REPORT=<output file>   EXTRA=<optional Tcl sourced after the constraints>
#
# At the rising edge of tx_clk the select moves to the falling-edge flop, and the rising-edge
# flop may change only after that. At the falling edge the select moves back, and the
# falling-edge flop may change only after that. The select reaches the multiplexer on A1
# through an AND gate and on B1 through a NAND gate; it has switched once both have.

set corners [list $::env(CORNER)]
source flow/open.tcl
read_sdc constraints/port_engine.func.sdc
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $::env(SPEF)
}
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
  source $::env(EXTRA)
}

# The property queries below need a built timing graph, which reading parasitics leaves unbuilt.
report_worst_slack -max

proc arrival {pin property} {
  set value [get_property [get_pins $pin] $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "outmux: no $property at $pin ($value)"
  }
  return [expr {$value * 1.0}]
}

set muxes [get_cells -hierarchical -quiet *u_outstage/g_pin*u_outmux/u_mux]
if {[llength $muxes] != 18} {
  error "outmux: expected 18 data multiplexers, found [llength $muxes]"
}

set out [open $::env(REPORT) w]
puts $out "corner $::env(CORNER), parasitics $::env(SPEF)"
puts $out [format "%-58s %10s %10s" multiplexer "rise (ps)" "fall (ps)"]
set worst 1e9
foreach mux $muxes {
  set name [get_full_name $mux]

  # rising edge: A1 rises, B1 falls; the rising-edge flop drives B2 and C2
  set select_rise [expr {max([arrival $name/A1 arrival_max_rise], [arrival $name/B1 arrival_max_fall])}]
  set edge_flop [expr {min([arrival $name/B2 arrival_min_rise], [arrival $name/B2 arrival_min_fall],
                           [arrival $name/C2 arrival_min_rise], [arrival $name/C2 arrival_min_fall])}]

  # falling edge: A1 falls, B1 rises; the falling-edge flop drives A2 and C1
  set select_fall [expr {max([arrival $name/A1 arrival_max_fall], [arrival $name/B1 arrival_max_rise])}]
  set early_flop [expr {min([arrival $name/A2 arrival_min_rise], [arrival $name/A2 arrival_min_fall],
                            [arrival $name/C1 arrival_min_rise], [arrival $name/C1 arrival_min_fall])}]

  set rise_margin [expr {$edge_flop - $select_rise}]
  set fall_margin [expr {$early_flop - $select_fall}]
  puts $out [format "%-58s %10.1f %10.1f" $name $rise_margin $fall_margin]
  set worst [expr {min($worst, $rise_margin, $fall_margin)}]
}
puts $out [format "worst margin %.1f ps" $worst]
close $out

if {$worst <= 0} {
  puts "outmux: FAIL, worst margin [format %.1f $worst] ps ($::env(CORNER))"
  exit 1
}
puts "outmux: PASS, worst margin [format %.1f $worst] ps ($::env(CORNER))"
