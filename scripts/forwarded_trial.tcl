# What-if of cell swaps on the forwarded clock's path, flat, one corner: window slack per port
# Usage: TRIALS="instance-pattern cell ..." (@ stands for the port) and the environment of flat_open.tcl
set flat_check forwarded_trial
source [file dirname [info script]]/flat_open.tcl
# A swap on fwd_clk's path reaches the window only once the generated clocks are traced again:
# without it a swapped BUFx2 changed nothing on the stand-in.
proc window {label} {
  sta::update_generated_clks
  sta::delays_invalid
  sta::arrivals_invalid
  foreach p {0 1 2 3} {
    set pins [get_ports "phy${p}_data\[*\] phy${p}_ctrl\[*\]"]
    set s [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set setup [expr {[$s slack]*1e12}]
    set h [lindex [find_timing_paths -to $pins -path_delay min -group_path_count 1] 0]
    set hold [expr {[$h slack]*1e12}]
    puts [format "trial %s %s port %d: window setup %.2f hold %.2f ps" $label $::env(CORNER) $p $setup $hold]
    flush stdout
  }
}
proc swap {pattern cell} {
  foreach p {0 1 2 3} { replace_cell [get_cells [string map [list @ $p] $pattern]] $cell }
}
window base
# each trial from the base, then back
foreach {pattern cell} $::env(TRIALS) {
  set before [get_property [get_cells [string map {@ 0} $pattern]] ref_name]
  swap $pattern $cell
  window "$pattern=$cell"
  swap $pattern $before
}
window base_again
exit 0
