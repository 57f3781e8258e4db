# clk_core arrivals of the top and its partitions at the loaded corner
# Expects one corner loaded, the constraints read with propagated clocks, and parasitics.

# internal clk_core insertion {min max} of the partition view of a corner, rising edge
proc view_insertion {corner} {
  global partition_views
  set file [open $partition_views/port_engine_$corner.lib]
  set in_pin 0
  set kind ""
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?(\w+)"?\)} $line -> name]} { set in_pin [expr {$name eq "clk_core"}] }
    if {!$in_pin} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> kind
    if {[string match *cell_fall* $line]} { set kind "" }
    if {$kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value] && ![dict exists $found $kind]} {
      dict set found $kind $value
    }
  }
  close $file
  if {![dict exists $found min] || ![dict exists $found max]} { error "trunk report: no clk_core insertion in the $corner view" }
  return [list [dict get $found min] [dict get $found max]]
}

# Latest rising arrivals at the top's clk_core flops, the memories' clock pins and the partition
# pins. Skew is the spread of the latest arrivals at every flop of the top and, through their
# views, of the partitions; insertion the latest of them. The memories are clocked ahead of
# their registers on purpose and are listed apart.
proc report_trunk {file corner} {
  set block [ord::get_db_block]
  set flops {}
  set memories {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
      set pin [get_pins -quiet "$name/CLK"]
      if {![llength $pin]} continue
      set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
      if {"clk_core" ni $clocks} continue
      lappend flops [list [get_property $pin arrival_max_rise] $name]
    } elseif {[$master isBlock] && [$master getName] ne "port_engine"} {
      foreach clock_pin {clk rclk} {
        set pin [get_pins -quiet "$name/$clock_pin"]
        if {[llength $pin]} { lappend memories [list [get_property $pin arrival_max_rise] "$name/$clock_pin"] }
      }
    }
  }
  set flops [lsort -real -index 0 $flops]
  set count [llength $flops]
  lassign [view_insertion $corner] internal_min internal_max

  set out [open $file w]
  puts $out "corner $corner, clk_core, latest rising arrivals (ps)"
  puts $out ""
  puts $out [format "%-28s %9s %9s" "Partition pin" "pin" "flops"]
  set partition_early {}
  set partition_late {}
  for {set p 0} {$p < 4} {incr p} {
    set arrival [get_property [get_pins u_port$p/clk_core] arrival_max_rise]
    lappend partition_early [expr {$arrival + $internal_min}]
    lappend partition_late [expr {$arrival + $internal_max}]
    puts $out [format "%-28s %9.1f %4.0f to %4.0f" u_port$p/clk_core $arrival \
      [expr {$arrival + $internal_min}] [expr {$arrival + $internal_max}]]
  }
  puts $out [format "partition view insertion %.1f to %.1f" $internal_min $internal_max]
  puts $out ""
  puts $out "top flops $count"
  foreach fraction {0.0 0.01 0.5 0.99 1.0} {
    set entry [lindex $flops [expr {min($count - 1, int($fraction * $count))}]]
    puts $out [format "  %5.1f%% %9.1f  %s" [expr {100 * $fraction}] {*}$entry]
  }
  puts $out ""
  puts $out "memory clock pins"
  foreach entry [lsort -real -index 0 $memories] {
    puts $out [format "  %9.1f  %s" {*}$entry]
  }
  set early [tcl::mathfunc::min [lindex $flops 0 0] {*}$partition_early]
  set late [tcl::mathfunc::max [lindex $flops end 0] {*}$partition_late]
  puts $out ""
  puts $out [format "skew %.1f, insertion %.1f (flops of the top and all partitions)" [expr {$late - $early}] $late]
  close $out
}
