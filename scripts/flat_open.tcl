# Flat timing session of the top: both levels' netlists linked, each level's SPEF, the top's func SDC, one corner
# Environment: CORNER (slow or fast), TOP_NETLIST, PARTITION_NETLIST, TOP_SPEF, PARTITION_SPEF, OUT
# and optionally SDC (default constraints/hasel_dsc.func.sdc) and TOP (default hasel_dsc).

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

# The constraints count port budgets from the built tree, and a later set_load is only timed
# right once the SPEF is read again.
set ::clock_tree_built 1
flat_step "reading constraints"
if {[catch {read_sdc $sdc_file} error]} { flat_fail $flat_check "$sdc_file: $error" }
if {[catch {source [file dirname [info script]]/flat_partition.sdc} error]} {
  flat_fail $flat_check "partition exceptions: $error"
}
set_propagated_clock [all_clocks]
flat_step "reading parasitics again"
read_parasitics
flat_step "timing"

# The partition's exceptions must find their pins, unless a stand-in has no crossings.
set expect_crossings [expr {[info exists ::env(FLAT_CROSSINGS)] ? $::env(FLAT_CROSSINGS) : 1}]
dict for {inst counts} $flat_exceptions {
  dict for {kind count} $counts {
    if {$count == 0 && ($kind eq "mux_pins" || $expect_crossings)} {
      flat_fail $flat_check "the partition's $kind exception matches nothing in $inst"
    }
  }
}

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
