# Clock insertion delays that the routed block presents at its pins, at one corner, from flat timing
# Usage: CORNER=slow|typical|fast TOP_NETLIST=... PARTITION_NETLIST=... TOP_SPEF=... PARTITION_SPEF=... OUT=...
#        [SDC=...] [TOP=...] sta -no_init -exit scripts/insertion.tcl
# Sinks are the flops' clock pins at both levels. Figures are nominal (no derate), and the
# latest sink is also given with the constraints' late derate, as the clock-tree check takes it.

proc fail {message} {
  puts "insertion: FAIL, $message"
  exit 1
}

foreach name {CORNER TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} { fail "corner $corner is none of slow, typical, fast" }
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/hasel_dsc.func.sdc"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "hasel_dsc"}]
foreach file [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc_file] {
  if {![file isfile $file]} { fail "no file $file" }
}
file mkdir $::env(OUT)

# kit and memory views of the corner
# The memories have one typical view, which serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
suppress_msg 1111
suppress_msg 1140
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_${date}${suffix}
  }
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels linked flat
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $top]} { fail "$top does not link" }
set partitions [get_cells -filter "ref_name == port_engine" *]
if {[llength $partitions] != 4} { fail "[llength $partitions] partitions linked, 4 expected" }

# parasitics, the top's and the partition's under every instance
proc read_parasitics {} {
  global partitions
  if {[catch {read_spef $::env(TOP_SPEF)} error]} { fail "top SPEF: $error" }
  foreach partition $partitions {
    if {[catch {read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)} error]} {
      fail "partition SPEF on [get_full_name $partition]: $error"
    }
  }
}
read_parasitics

# The constraints' set_load is only timed once the SPEF is read again.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} error]} { fail "$sdc_file: $error" }
set_propagated_clock [all_clocks]
read_parasitics

# latest arrival of a clock's edge at a pin, for the pin's own transition: {clock ps}
proc pin_latencies {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
    if {[dict exists $found $clock]} { set latency [expr {max($latency, [dict get $found $clock])}] }
    dict set found $clock $latency
  }
  $paths finish
  return $found
}

# every flop's clock pin with its active edge
set flops {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if {![regexp {^(?:DFF|SDF|DFFASR|ASYNC_DFF)([HL])} $cell -> active]} continue
  lappend flops $pin [expr {$active eq "L" ? "fall" : "rise"}]
}
if {![llength $flops]} { fail "no flop clock pins found" }

# {clock {ps ...}} over every flop
proc sink_latencies {} {
  global flops
  sta::worst_slack_cmd max
  set sinks {}
  foreach {pin transition} $flops {
    dict for {clock latency} [pin_latencies $pin $transition] { dict lappend sinks $clock $latency }
  }
  return $sinks
}

# with the constraints' derates, then nominal
set derated [sink_latencies]
unset_timing_derate
set nominal [sink_latencies]

# Each forwarded clock is timed as an output of its transmit clock: tx_clk rising to fwd_clk
# falling, and falling to rising.
set forwarded {}
foreach clock [get_clocks -quiet fwd_clk*] {
  set name [get_name $clock]
  set source [string map {fwd_clk tx_clk} $name]
  delete_clock $clock
  set_output_delay -clock $source 0 [get_ports $name]
  foreach {from to} {rise fall fall rise} {
    set ends [find_timing_paths -path_delay max -${from}_from [get_clocks $source] -${to}_to [get_ports $name]]
    if {[llength $ends] != 1} { fail "[llength $ends] paths from $source $from to $name $to" }
    set edge_time [[sta::find_clock $source] time $from]
    dict set forwarded $name $from [expr {([[lindex $ends 0] data_arrival_time] - $edge_time) * 1e12}]
  }
}

# report
set report_file $::env(OUT)/insertion_$corner.rst
set report [open $report_file w]
set title "Clock insertion delays at the $corner corner"
puts $report "$title\n[string repeat = [string length $title]]\n"
puts $report "Flat timing of both levels on their routed netlists and parasitics, in the functional constraints."
puts $report "Latency from the clock's pin to each flop's active edge, nominal (no derate); the last column is"
puts $report "the latest sink with the constraints' late derate. Times in ps.\n"
set rule "==========  =====  =======  =======  =======  =======  ============"
puts $report $rule
puts $report [format "%-10s  %5s  %7s  %7s  %7s  %7s  %12s" Clock Flops Minimum Mean Maximum Spread "Max, derated"]
puts $report $rule
set summary {}
foreach clock [lsort [dict keys $nominal]] {
  set values [dict get $nominal $clock]
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late [tcl::mathfunc::max {*}[dict get $derated $clock]]
  puts $report [format "%-10s  %5d  %7.1f  %7.1f  %7.1f  %7.1f  %12.1f" $clock [llength $values] $minimum $mean \
    $maximum [expr {$maximum - $minimum}] $late]
  lappend summary [format "%s %.1f/%.1f/%.1f" $clock $minimum $mean $maximum]
}
puts $report "$rule\n"
if {[dict size $forwarded]} {
  puts $report "Forwarded clocks, from the edge at the tx_clk pin to the opposite edge at the fwd_clk pin, nominal:\n"
  set rule "==========  ==============  =============="
  puts $report $rule
  puts $report [format "%-10s  %14s  %14s" Clock "Rise to fall" "Fall to rise"]
  puts $report $rule
  dict for {name edges} $forwarded {
    puts $report [format "%-10s  %14.1f  %14.1f" $name [dict get $edges rise] [dict get $edges fall]]
    lappend summary [format "%s %.1f/%.1f" $name [dict get $edges rise] [dict get $edges fall]]
  }
  puts $report "$rule"
}
close $report

puts "insertion: $corner, minimum/mean/maximum ps: [join $summary {, }] ($report_file)"
