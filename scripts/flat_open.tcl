# Flat timing session of the top: both levels' netlists linked, each level's SPEF, the top's func SDC, one corner
# Environment: CORNER (slow or fast), TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, OUT
# and optionally SDC (default constraints/hasel_dsc.func.sdc), TOP (default hasel_dsc) and
# PARTITION_SDC (default the partition's constraint files of the SDC's mode).

proc flat_step {what} {
  puts "$::flat_check: [clock format [clock seconds] -format %H:%M:%S] $what"
}

proc flat_fail {check message} {
  puts "$check: FAIL, $message"
  exit 1
}

# A check run alone ends its session; in flat_checks.tcl the session goes on to the next one.
proc flat_done {check failed} {
  if {$::flat_check eq $check} { exit $failed }
  if {$failed} { set ::flat_failed 1 }
}

foreach name {CORNER TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF OUT} {
  if {![info exists ::env($name)]} { flat_fail $flat_check "$name is not set" }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} { flat_fail $flat_check "corner $corner is neither slow nor fast" }
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/hasel_dsc.func.sdc"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "hasel_dsc"}]
set out_dir $::env(OUT)
foreach file [list $::env(TOP_NETLIST) $::env(PARTITION_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_SPEF) $sdc_file] {
  if {![file isfile $file]} { flat_fail $flat_check "no file $file" }
}
file mkdir $out_dir

# kit and memory views of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {slow SS fast FF} $corner]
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
flat_step "reading netlists"
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design $top]} { flat_fail $flat_check "$top does not link" }
set partitions [get_cells -filter "ref_name == port_engine" *]
if {[llength $partitions] != 4} { flat_fail $flat_check "[llength $partitions] partitions linked, 4 expected" }

# parasitics: the top's, then the partition's for every instance
proc read_parasitics {} {
  global partitions flat_check
  if {[catch {read_spef $::env(TOP_SPEF)} error]} { flat_fail $flat_check "top SPEF: $error" }
  foreach partition $partitions {
    if {[catch {read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)} error]} {
      flat_fail $flat_check "partition SPEF on [get_full_name $partition]: $error"
    }
  }
}
flat_step "reading parasitics"
read_parasitics

# the partition's exceptions, read from its own constraint files of the mode
# The top's constraints time a partition through its Liberty view, which carries these already.
# Linked flat, every instance needs them under its own name. The files are read in an interpreter
# of their own, which keeps the path exceptions and the clocks' sources and passes over the rest.
set mode [lindex [split [file tail $sdc_file] .] 1]
if {[info exists ::env(PARTITION_SDC)]} {
  set partition_sdc $::env(PARTITION_SDC)
} else {
  set partition_sdc [list constraints/port_engine.$mode.sdc]
}

set reader [interp create]
$reader eval {
  set exceptions {}
  set clock_sources {}

  # An object query returns one KIND:PATTERN word a pattern.
  proc query {kind arguments} {
    set words {}
    foreach argument $arguments {
      if {$argument eq "-quiet"} continue
      if {[string index $argument 0] eq "-"} { error "[info level -1]: option $argument is not read" }
      foreach pattern $argument { lappend words $kind:$pattern }
    }
    return $words
  }
  foreach {command kind} {get_ports ports get_pins pins get_cells cells get_clocks clocks get_nets nets
                          get_lib_cells lib_cells} {
    proc $command {args} "query $kind \$args"
  }
  foreach command {all_inputs all_outputs all_clocks all_registers current_design} {
    proc $command {args} "return $command:*"
  }

  proc exception {command arguments} {
    global exceptions
    set frame [info frame -2]
    set file [string map [list [pwd]/ {}] [dict get $frame file]]
    lappend exceptions [list "$file line [dict get $frame line]" $command $arguments]
  }
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    proc $command {args} "exception $command \$args"
  }

  # a clock and the object it is defined on
  proc define_clock {kind arguments} {
    global clock_sources
    set source [lindex $arguments end]
    set index [lsearch -exact $arguments -name]
    set name [expr {$index >= 0 ? [lindex $arguments $index+1] : [lindex [split [lindex $source 0] :] 1]}]
    dict set clock_sources $name [list $kind $source]
  }
  proc create_clock {args} { define_clock primary $args }
  proc create_generated_clock {args} { define_clock generated $args }

  rename source read_constraints
  foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_timing_derate
                   set_input_delay set_output_delay set_max_transition at_mean_arrival source} {
    proc $command {args} {}
  }
}
foreach file $partition_sdc {
  if {![file isfile $file]} { flat_fail $flat_check "no file $file" }
  if {[catch {$reader eval [list read_constraints $file]} error]} { flat_fail $flat_check "$file: $error" }
}
set partition_exceptions [$reader eval {set exceptions}]
set partition_clocks [$reader eval {set clock_sources}]
interp delete $reader

# the top's clock at an instance's clock pin, found through the clock's source
proc instance_clock {inst name} {
  global partition_clocks flat_check
  if {![dict exists $partition_clocks $name]} { flat_fail $flat_check "the partition has no clock $name" }
  lassign [dict get $partition_clocks $name] kind source
  if {$kind ne "primary" || [llength $source] != 1 || ![string match ports:* $source]} {
    flat_fail $flat_check "the partition's clock $name is not defined on one input port"
  }
  set pin [get_pins -quiet $inst/[string range $source 6 end]]
  set starts {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] { lappend starts [get_full_name $start] }
  set found {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      if {[get_full_name $clock_source] in $starts} { lappend found $clock }
    }
  }
  if {[llength $found] != 1} {
    flat_fail $flat_check "[llength $found] of the top's clocks reach $inst's clock $name, 1 expected"
  }
  return $found
}

# One exception of the partition under an instance's name. A partition pin or cell takes the
# instance's prefix, and a partition port becomes a -through at the instance's pin, ahead of
# the other throughs for a -from and after them for a -to. An exception to a partition port
# is the partition's budget at its boundary, which the top gives to its own outputs: it keeps
# to paths that end at the top's outputs. A path that the top's own registers capture behind the
# pin is the top's, timed by its constraints (from b4 the PHY pins' multicycle of 0 would
# otherwise move the band's flops' capture a cycle early). Returns the command, or the option
# that matched nothing.
proc instance_exception {inst command arguments} {
  global flat_check
  set options {}
  set first {}
  set throughs {}
  set last {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {![regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge point]} {
      lappend options $argument
      continue
    }
    set words [lindex $arguments [incr i]]
    set objects {}
    set kinds {}
    foreach word $words {
      if {![regexp {^(\w+):(.*)$} $word -> kind pattern]} { flat_fail $flat_check "$command names $word, not an object query" }
      lappend kinds $kind
      switch $kind {
        pins - ports { lappend objects {*}[get_pins -quiet $inst/$pattern] }
        cells { lappend objects {*}[get_cells -quiet $inst/$pattern] }
        clocks { lappend objects [instance_clock $inst $pattern] }
        default { flat_fail $flat_check "$command names $word, which is not read" }
      }
    }
    if {![llength $objects]} { return [list {} "$argument $words"] }
    set kinds [lsort -unique $kinds]
    if {"ports" ni $kinds} {
      lappend options $argument $objects
    } elseif {[llength $kinds] > 1} {
      flat_fail $flat_check "$command mixes ports with other objects in $argument"
    } else {
      set through [list -${edge}through $objects]
      switch $point {
        from { lappend first {*}$through }
        through { lappend throughs {*}$through }
        to {
          lappend last {*}$through
          set port_end $edge
        }
      }
    }
  }
  if {[info exists port_end]} { lappend last -${port_end}to [all_outputs] }
  return [list [concat [list $command] $options $first $throughs $last] {}]
}

# The constraints count port budgets from the built tree, and a later set_load is only timed
# right once the SPEF is read again.
set ::clock_tree_built 1
flat_step "reading constraints"
if {[catch {read_sdc $sdc_file} error]} { flat_fail $flat_check "$sdc_file: $error" }

# Every exception must find its objects in every instance. A stand-in without the partition's
# crossings and resets (FLAT_CROSSINGS=0) skips those that find nothing, but must set some.
set expect_crossings [expr {[info exists ::env(FLAT_CROSSINGS)] ? $::env(FLAT_CROSSINGS) : 1}]
set exceptions_set 0
set exceptions_skipped 0
foreach partition $partitions {
  set inst [get_full_name $partition]
  foreach exception $partition_exceptions {
    lassign $exception place command arguments
    lassign [instance_exception $inst $command $arguments] flat unmatched
    if {$unmatched ne ""} {
      if {$expect_crossings} { flat_fail $flat_check "$place matches nothing in $inst ($unmatched)" }
      incr exceptions_skipped
      continue
    }
    if {[catch {{*}$flat} error]} { flat_fail $flat_check "$place on $inst: $error" }
    incr exceptions_set
  }
}
if {$exceptions_set == 0} { flat_fail $flat_check "no exception of $partition_sdc was set" }
puts "$flat_check: $exceptions_set partition exceptions set on [llength $partitions] instances from $partition_sdc, $exceptions_skipped skipped"

set_propagated_clock [all_clocks]
flat_step "reading parasitics again"
read_parasitics
flat_step "timing"

# every net with a driver and a load annotated
# Extraction writes no parasitics for a net without a load (an unused flop output, a spare tie),
# so those drivers are counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partially_annotated]} {
  flat_fail $flat_check "unread annotation report: [string range $annotation 0 200]"
}
set unannotated 0
set unloaded 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { flat_fail $flat_check "unannotated driver $name not found" }
  set loads 0
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} { incr loads }
    }
    incr loads [llength [get_ports -quiet -of_objects $net]]
  }
  if {$loads} { incr unannotated } else { incr unloaded }
}
if {$unannotated + $unloaded != $listed} {
  flat_fail $flat_check "read $unannotated unannotated and $unloaded unloaded drivers of $listed listed"
}
