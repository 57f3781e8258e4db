# Classes of nets with equal functions in the top's synthesized netlist before and after ECO 1

# Synthesis keeps the hierarchy, so a module whose netlist is the same in both stays a box, and
# only the changed modules are flattened. Boxes (modules, registers, clock gates, macros and
# partitions) are cut into inputs and outputs named after the instance and pin, which both sides
# share. The output file lists each output or box input whose function changed ("changed NAME")
# and the classes of nets of equal function in their cones ("class NAME ..."), each net prefixed
# with gold/ (before) or gate/ (after), or in_ for an input that both share.

yosys -import
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# modules of a netlist by name, without attribute lines
proc netlist_modules {path} {
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {^\s*\(\*.*\*\)\s*$} $text {} text
  set modules {}
  foreach chunk [split [string map [list "\nendmodule" \x01] $text] \x01] {
    if {[regexp -line {^module\s+(\S+)\s*\(} $chunk -> name]} {
      dict set modules $name "[string trim $chunk]\nendmodule\n"
    }
  }
  return $modules
}

set gold_modules [netlist_modules $::env(REFERENCE)]
set gate_modules [netlist_modules $::env(NETLIST)]
set changed {}
dict for {name text} $gate_modules {
  if {![dict exists $gold_modules $name] || [dict get $gold_modules $name] ne $text} { lappend changed $name }
}
puts "compare: changed modules $changed"
if {![llength $changed]} { error "compare: the netlists do not differ" }

# a netlist in which every unchanged module but the top is an empty box
proc boxed_netlist {modules path} {
  global changed
  set out [open $path w]
  dict for {name text} $modules {
    if {$name in $changed || $name eq "hasel_dsc"} {
      puts $out $text
      continue
    }
    regexp {^module\s+\S+\s*\([^;]*\);} $text header
    puts $out "(* blackbox *)\n$header"
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(input|output|inout)\s} $line]} { puts $out $line }
    }
    puts $out "endmodule\n"
  }
  close $out
}

# cells with their functions; state cells, macros and the partition as boxes
proc read_cells {} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    foreach family [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
      read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_$family.lib.gz
    }
    read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach macro {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty -lib $lib_dir/$macro.lib
  }
  read_liberty -lib $::env(PARTITION_VIEWS)/port_engine_slow.lib
}

# one netlist, flat, every box turned into inputs and outputs, saved under a name
scratchpad -set flatten.separator /
proc load_netlist {modules name} {
  set path $::env(OUTPUT).$name.v
  boxed_netlist $modules $path
  design -reset
  read_cells
  read_verilog $path
  hierarchy -top hasel_dsc
  setattr -mod -unset keep_hierarchy
  flatten
  expose -evert hasel_dsc/t:* hasel_dsc/t:\$* %d
  opt_clean
  yosys rename hasel_dsc $name
  design -save $name
}

proc ports {module direction} {
  set names {}
  foreach entry [split [tee -q -s result.string select -list $module/$direction:*] "\n"] {
    if {$entry ne ""} { lappend names [string range $entry [string length $module/] end] }
  }
  return $names
}

load_netlist $gold_modules gold
load_netlist $gate_modules gate
design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# Each side gets the other's new box pins, unconnected, since both checks below want equal ports.
foreach {module other} {gold gate gate gold} {
  foreach direction {i o} {
    set own [ports $module $direction]
    foreach name [ports $other $direction] {
      if {$name in $own} continue
      add [dict get {i -input o -output} $direction] $name 1 $module
    }
  }
}
design -save paired

# outputs and box inputs whose function changed, each proved apart
# The check pairs every name that both sides have and then reads the gold net for both, so every
# name but the ports' is hidden first.
yosys rename -hide gold/w:* gold/x:* %d gold/c:* gate/w:* gate/x:* %d gate/c:*
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -q -o $::env(OUTPUT).status equiv_status
set status [open $::env(OUTPUT).status]
set changed_ends {}
foreach line [split [read $status] "\n"] {
  if {[regexp {Unproven \$equiv \S+: \\(\S+)_gold( \[(\d+)\])?} $line -> name bit index]} {
    lappend changed_ends [expr {$bit eq "" ? $name : "$name\[$index\]"}]
  }
}
close $status
puts "compare: [llength $changed_ends] outputs and box inputs changed"

# Nets of equal function in the cones of what changed, on both sides. Such a cone is closed,
# since it ends on shared inputs. Merged nets become one, so a class is the set of public names
# that share a bit, and a bus's bits are named with their index. Yosys patterns read brackets as
# character sets, so a bracket in a name is matched by any character.
design -load paired
miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
hierarchy -top miter
opt_clean
set cones {}
foreach name $changed_ends {
  set pattern [string map {[ ? ] ?} $name]
  lappend cones miter/w:gold_$pattern %ci* miter/w:gate_$pattern %ci*
}
freduce {*}$cones
opt_clean
write_json $::env(OUTPUT).json
set json [open $::env(OUTPUT).json]
set text [read $json]
close $json
set classes {}
foreach {match name bits} [regexp -all -inline {"([^"]+)": \{\s*"hide_name": 0,\s*"bits": \[ ([^\]]*) \]} $text] {
  if {![regexp {^(gold|gate)/|^in_} $name]} continue
  set bits [split [string map {" " ""} $bits] ,]
  set index 0
  foreach bit $bits {
    if {[string is integer -strict $bit]} {
      dict lappend classes $bit [expr {[llength $bits] > 1 ? "$name\[$index\]" : $name}]
    }
    incr index
  }
}
set out [open $::env(OUTPUT) w]
foreach name $changed_ends {
  puts $out "changed $name"
}
dict for {bit names} $classes {
  if {[llength $names] > 1} { puts $out "class [join $names " "]" }
}
close $out
