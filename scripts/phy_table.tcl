# Per-port PHY table from flat routed timing at one corner
# Usage: CORNER=slow TOP_NETLIST=... PARTITION_NETLIST=... TOP_SPEF=... PARTITION_SPEF=... OUT=...
#        sta -no_init -exit scripts/phy_table.tcl
# The PHY samples at the rising edge of fwd_clk<p>, half a period after the window's falling edge.

if {![info exists flat_session]} {
  set flat_check phy_table
  source [file dirname [info script]]/flat_open.tcl
}

set phy_setup 500.0
set phy_hold 500.0
set transmit_setup_uncertainty 60.0
set transmit_hold_uncertainty 8.0
set window 25.0
set forwarded_uncertainty 8.0

# latency of an edge of a clock at a pin, early (min) or late (max), in ps
proc clock_latency {pin_name clock_name transition side} {
  set clock [sta::find_clock $clock_name]
  set mark [expr {$transition eq "rise" ? "^" : "v"}]
  set found ""
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock_seen edge_seen]} continue
    if {$clock_seen ne $clock_name || $edge_seen ne $mark} continue
    set latency [expr {([$path arrival] - [$clock time $transition]) * 1e12}]
    set found [expr {$found eq "" ? $latency : ($side eq "max" ? max($found, $latency) : min($found, $latency))}]
  }
  $paths finish
  return $found
}

# data arrival from the launching tx_clk edge, clock arrival of the same edge at fwd_clk's pin, and slack
proc path_times {pin side} {
  global period
  set path_end [lindex [find_timing_paths -to [get_ports $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path_end eq "" || [$path_end is_unconstrained] || ![$path_end is_output_delay]} {
    flat_fail phy_table "$pin has no window check against its forwarded clock"
  }
  return [list [expr {fmod([$path_end data_arrival_time] * 1e12, $period)}] \
    [expr {[$path_end target_clk_delay] * 1e12}] [expr {[$path_end slack] * 1e12}]]
}

set rows {}
set port_results {}
sta::worst_slack_cmd max
foreach p {0 1 2 3} {
  set period [expr {[[sta::find_clock tx_clk$p] period] * 1e12}]
  set rise_early [clock_latency fwd_clk$p fwd_clk$p rise min]
  set rise_late [clock_latency fwd_clk$p fwd_clk$p rise max]
  if {$rise_early eq "" || $rise_late eq ""} { flat_fail phy_table "no propagated rise of fwd_clk$p at its pin" }
  set port_ok 1
  set pins {}
  for {set i 0} {$i < 16} {incr i} { lappend pins "phy${p}_data\[$i\]" }
  lappend pins "phy${p}_ctrl\[0\]" "phy${p}_ctrl\[1\]"
  foreach pin $pins {
    # A search frees the path ends of the one before, so each is read at once.
    lassign [path_times $pin max] arrival_late clock_early window_setup
    lassign [path_times $pin min] arrival_early clock_late window_hold
    set offset_late [expr {$arrival_late - $clock_early}]
    set offset_early [expr {$arrival_early - $clock_late}]

    # offsets as the window check times them
    # The check gives back the clock path that data and forwarded clock share up to the band's
    # leaf and adds the forwarded clock's uncertainty, so the window applies to these figures.
    set timed_late [expr {$window - $window_setup}]
    set timed_early [expr {$window_hold - $window}]
    set credit_late [expr {$offset_late + $forwarded_uncertainty - $timed_late}]
    set credit_early [expr {$timed_early + $forwarded_uncertainty - $offset_early}]
    if {$credit_late < -0.05 || $credit_early < -0.05} {
      flat_fail phy_table "$pin: negative common-path credit ($credit_early / $credit_late ps)"
    }

    # PHY sampling edge half a period later, next data one period later
    set sample_setup [expr {$period / 2 + $rise_early - $phy_setup - $transmit_setup_uncertainty - $arrival_late}]
    set sample_hold [expr {$period + $arrival_early - ($period / 2 + $rise_late) - $phy_hold - $transmit_hold_uncertainty}]
    set ok [expr {$window_setup >= 0 && $window_hold >= 0 && $sample_setup >= 0 && $sample_hold >= 0}]
    if {!$ok} { set port_ok 0 }
    lappend rows [list $pin $timed_early $timed_late $credit_early $credit_late $window_setup $window_hold \
      $offset_early $offset_late $sample_setup $sample_hold $ok]
  }
  lappend port_results [list $p $port_ok $rise_early $rise_late]
}

# report
proc column {rows index} { lmap row $rows { lindex $row $index } }
set report [open $out_dir/phy_table_$corner.rst w]
set title "PHY outputs at the $corner corner"
puts $report "$title\n[string repeat = [string length $title]]\n"
puts $report "Flat timing as in the flat timing report of this corner, times in ps. Early and Late are each"
puts $report "pin's earliest and latest data change from the falling edge of its fwd_clk as the window check"
puts $report "times them: the clock path that data and forwarded clock share up to the band's leaf is"
puts $report "credited (Cr. ear and Cr. lat) and the forwarded clock's ${forwarded_uncertainty} ps uncertainty is"
puts $report "added, so a pin holds the window when both lie within -${window} and +${window}. Win set and Win hld"
puts $report "are the check's slacks. No-credit early and late are the same offsets without the credit and"
puts $report "without the uncertainty (early data against the late clock, late data against the early"
puts $report "clock), for reference only. The PHY slacks are taken at the rising edge of fwd_clk half a"
puts $report "period later, with ${phy_setup} ps setup, ${phy_hold} ps hold and the transmit clock's uncertainty"
puts $report "(${transmit_setup_uncertainty} ps setup, ${transmit_hold_uncertainty} ps hold).\n"
set rule "===============  =======  =======  =======  =======  =======  =======  ========  ========  =======  =======  ======"
set heading [format "%-15s  %7s  %7s  %7s  %7s  %7s  %7s  %8s  %8s  %7s  %7s  %s" Pin Early Late \
  "Cr. ear" "Cr. lat" "Win set" "Win hld" "No-cr. e" "No-cr. l" "PHY set" "PHY hld" Result]
puts $report "$rule\n$heading\n$rule"
foreach row $rows {
  lassign $row pin timed_early timed_late credit_early credit_late window_setup window_hold offset_early offset_late \
    sample_setup sample_hold ok
  puts $report [format "%-15s  %7.1f  %7.1f  %7.1f  %7.1f  %7.1f  %7.1f  %8.1f  %8.1f  %7.1f  %7.1f  %s" $pin \
    $timed_early $timed_late $credit_early $credit_late $window_setup $window_hold $offset_early $offset_late \
    $sample_setup $sample_hold [expr {$ok ? "PASS" : "FAIL"}]]
}
puts $report "$rule\n"

# per port
puts $report "=====  =======  =======  ========  ========  =======  =======  ================  ================  ======"
puts $report [format "%-5s  %7s  %7s  %8s  %8s  %7s  %7s  %16s  %16s  %s" Port Early Late "No-cr. e" "No-cr. l" \
  "PHY set" "PHY hld" "fwd_clk rise min" "fwd_clk rise max" Result]
puts $report "=====  =======  =======  ========  ========  =======  =======  ================  ================  ======"
foreach result $port_results {
  lassign $result p ok rise_early rise_late
  set port_rows [lsearch -all -inline -index 0 -glob $rows "phy${p}_*"]
  puts $report [format "%-5s  %7.1f  %7.1f  %8.1f  %8.1f  %7.1f  %7.1f  %16.1f  %16.1f  %s" $p \
    [tcl::mathfunc::min {*}[column $port_rows 1]] [tcl::mathfunc::max {*}[column $port_rows 2]] \
    [tcl::mathfunc::min {*}[column $port_rows 7]] [tcl::mathfunc::max {*}[column $port_rows 8]] \
    [tcl::mathfunc::min {*}[column $port_rows 9]] [tcl::mathfunc::min {*}[column $port_rows 10]] \
    $rise_early $rise_late [expr {$ok ? "PASS" : "FAIL"}]]
}
puts $report "=====  =======  =======  ========  ========  =======  =======  ================  ================  ======"
close $report

set passing [llength [lsearch -all -index 1 $port_results 1]]
set failed [expr {$passing != 4}]
puts [format "phy_table: %s, %s %d of 4 ports pass, offsets as timed %.1f to %.1f ps (window %.0f), without credit %.1f to %.1f ps, worst PHY setup %.1f ps, hold %.1f ps (%s)" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner $passing [tcl::mathfunc::min {*}[column $rows 1]] \
  [tcl::mathfunc::max {*}[column $rows 2]] $window [tcl::mathfunc::min {*}[column $rows 7]] \
  [tcl::mathfunc::max {*}[column $rows 8]] [tcl::mathfunc::min {*}[column $rows 9]] \
  [tcl::mathfunc::min {*}[column $rows 10]] $out_dir/phy_table_$corner.rst]
flat_done phy_table $failed
