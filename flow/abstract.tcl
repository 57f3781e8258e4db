# Abstract views of a routed level for the next one up: LEF, and Liberty for one corner a session
# With several corners loaded, every view would get the slow corner's clock-to-output.

set output $::env(STAGE_OUT)
if {[regexp {_(slow|fast|typical)\.lib$} $output -> corner]} {
  set corners [list $corner]
} else {
  set corners {slow}
}
source flow/open.tcl

# no driving cell, whose delay would be counted into every arc of the view
# Scan enable is held low as in functional mode. The scan inputs' checks have no condition in
# the kit's Liberty, so they stay in the view for the next level's shift mode.
set ::flow_abstract 1
set stage [file rootname [file tail $::env(STAGE_IN)]]

# the mode's constraints, then the PHY output stage's own exceptions
proc read_mode_sdc {} {
  global level
  read_sdc $::env(SDC)
  if {[file exists constraints/$level.func.phy.sdc]} {
    read_sdc constraints/$level.func.phy.sdc
  }
}

if {$stage eq "6_final"} {
  # the arcs carry the clock trees' insertion
  set ::clock_tree_built 1
  read_mode_sdc
  set_propagated_clock [all_clocks]
  read_spef -corner [lindex $corners 0] [file dirname $::env(STAGE_IN)]/6_final.spef
} elseif {$stage eq "5_cts"} {
  # Early views of a block with its trees, for a top that starts before the block is routed
  set ::clock_tree_built 1
  read_mode_sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  # Early views of a placed block keep ideal clocks. Propagated through the clock nets before
  # the tree, they gave outputs up to 9.4 ns, and the clock pins carry every flop's load.
  read_mode_sdc
  estimate_parasitics -placement
}

# The view carries each forwarded clock as an output of its transmit clock, so that the next
# level can trace its own generated clock through the block.
foreach clock [get_clocks -quiet fwd_clk*] {
  set name [get_name $clock]
  delete_clock $clock
  set_output_delay -clock [string map {fwd_clk tx_clk} $name] 0 [get_ports $name]
}

# The resets get a clock here, so that the view has a check at each reset pin that the next
# level's own bounds can hold.
switch $level {
  port_engine { set resets {rst_core_n clk_core rst_tx_n tx_clk} }
  hasel_dsc {
    set resets {rst_core_n clk_core rst_pix_n clk_pix rst_apb_n pclk}
    foreach p {0 1 2 3} { lappend resets rst_tx${p}_n tx_clk$p }
  }
}
foreach {reset clock} $resets {
  set_input_delay -clock $clock 0 [get_ports $reset]
}

if {[file extension $output] eq ".lib"} {
  write_timing_model -cell_name $level $output
} else {
  write_abstract_lef -bloat_occupied_layers $output
}
