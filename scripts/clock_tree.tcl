# Skew and insertion delay of clk_core and every tx_clk across both levels, from flat timing
# Usage: CORNER=slow TOP_NETLIST=... PARTITION_NETLIST=... TOP_SPEF=... PARTITION_SPEF=... OUT=...
#        sta -no_init -exit scripts/clock_tree.tcl
# Sinks are the flops' clock pins. Insertion is the latest arrival of the active edge from the
# clock's pin, skew the spread of the latest arrivals, both with the constraints' derates.

if {![info exists flat_session]} {
  set flat_check clock_tree
  source [file dirname [info script]]/flat_open.tcl
}

set targets {clk_core {100.0 600.0} tx_clk0 {80.0 350.0} tx_clk1 {80.0 350.0} tx_clk2 {80.0 350.0} tx_clk3 {80.0 350.0}}

# early and late latency of each clock at a clock pin, for the pin's own transition
proc pin_latencies {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {[dict exists $found $clock $side]} {
        set latency [expr {$side eq "max" ? max($latency, [dict get $found $clock $side]) : min($latency, [dict get $found $clock $side])}]
      }
      dict set found $clock $side $latency
    }
    $paths finish
  }
  return $found
}

sta::worst_slack_cmd max
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {![regexp {^(?:DFF|SDF|DFFASR|ASYNC_DFF)([HL])} $cell -> active]} continue
  set transition [expr {$active eq "L" ? "fall" : "rise"}]
  dict for {clock sides} [pin_latencies $pin $transition] {
    if {![dict exists $targets $clock]} continue
    dict lappend sinks $clock [list [sta::get_full_name $pin] [dict get $sides min] [dict get $sides max]]
  }
}

set rows {}
set failed 0
dict for {clock limits} $targets {
  lassign $limits skew_limit insertion_limit
  if {![dict exists $sinks $clock]} {
    lappend rows [list $clock 0 "" "" "" "" "" 0]
    set failed 1
    continue
  }
  set pins [dict get $sinks $clock]
  set late [lsort -real -index 2 $pins]
  set earliest [lindex $late 0]
  set latest [lindex $late end]
  set early_min [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
  set insertion [lindex $latest 2]
  set skew [expr {$insertion - [lindex $earliest 2]}]
  set ok [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}]
  if {!$ok} { set failed 1 }
  lappend rows [list $clock [llength $pins] $early_min [lindex $earliest 2] $insertion $skew \
    "[lindex $earliest 0] to [lindex $latest 0]" $ok]
}

# every sink's early and late latency, for the tree's histogram in a run record
set dump [open $out_dir/clock_sinks_$corner.csv w]
puts $dump "clock,sink,early_ps,late_ps"
dict for {clock pins} $sinks {
  foreach pin $pins {
    puts $dump [format "%s,%s,%.1f,%.1f" $clock [lindex $pin 0] [lindex $pin 1] [lindex $pin 2]]
  }
}
close $dump

# report
set report [open $out_dir/clock_tree_$corner.rst w]
set title "Clock trees at the $corner corner"
puts $report "$title\n[string repeat = [string length $title]]\n"
puts $report "Flat timing as in the flat timing report of this corner. Every flop's clock pin at both levels is a"
puts $report "sink. Latencies run from the clock's pin to the flop's active edge, with the constraints' 5% derate."
puts $report "Skew is the spread of the late latencies, insertion the latest one. Times in ps.\n"
set rule "========  =====  =========  =========  =========  =======  =========  ======"
puts $report $rule
puts $report [format "%-8s  %5s  %9s  %9s  %9s  %7s  %9s  %s" Clock Flops "Early min" "Late min" "Insertion" Skew Limits Result]
puts $report $rule
foreach row $rows {
  lassign $row clock count early_min late_min insertion skew span ok
  lassign [dict get $targets $clock] skew_limit insertion_limit
  if {$count == 0} {
    puts $report [format "%-8s  %5d  %9s  %9s  %9s  %7s  %9s  %s" $clock 0 -- -- -- -- "$skew_limit/$insertion_limit" "FAIL (no sink)"]
    continue
  }
  puts $report [format "%-8s  %5d  %9.1f  %9.1f  %9.1f  %7.1f  %9s  %s" $clock $count $early_min $late_min $insertion $skew \
    "[format %.0f $skew_limit]/[format %.0f $insertion_limit]" [expr {$ok ? "PASS" : "FAIL"}]]
}
puts $report "$rule\n"
puts $report "Earliest and latest sink of each clock:\n"
foreach row $rows {
  if {[lindex $row 1]} { puts $report "* [lindex $row 0]: ``[lindex $row 6]``" }
}
close $report

set core [lindex $rows [lsearch -index 0 $rows clk_core]]
set transmit [lsearch -all -inline -regexp -index 0 $rows {^tx_clk}]
set transmit_skew [tcl::mathfunc::max 0 {*}[lmap row $transmit { expr {[lindex $row 1] ? [lindex $row 5] : 0} }]]
set transmit_insertion [tcl::mathfunc::max 0 {*}[lmap row $transmit { expr {[lindex $row 1] ? [lindex $row 4] : 0} }]]
puts [format "clock_tree: %s, %s clk_core skew %s ps, insertion %s ps; tx_clk worst skew %.1f ps, insertion %.1f ps (%s)" \
  [expr {$failed ? "FAIL" : "PASS"}] $corner \
  [expr {[lindex $core 1] ? [format %.1f [lindex $core 5]] : "--"}] [expr {[lindex $core 1] ? [format %.1f [lindex $core 4]] : "--"}] \
  $transmit_skew $transmit_insertion $out_dir/clock_tree_$corner.rst]
flat_done clock_tree $failed
