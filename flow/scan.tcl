# Scan flops and chains

# Plain flops become their scan twins. odb can't swap masters with other pins, so each flop is
# rebuilt under its own name. Synchronizer first stages stay plain, and the reset synchronizers'
# flops have no scan twin.
proc scan_replace {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain flavour]} continue
    set name [$inst getName]
    if {[string match *sync_stage1* $name]} continue
    set twin [$db findMaster [dict get $twins $plain]_ASAP7_75t_$flavour]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    incr replaced
  }
  puts "scan: $replaced flops replaced by scan flops"
  return $replaced
}

# scan_in and scan_out ports of a range of chains
proc scan_ports {first last} {
  set inputs {}
  set outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend inputs "scan_in\[$chain\]"
    lappend outputs "scan_out\[$chain\]"
  }
  return [list $inputs $outputs]
}

# Chains follow placement: each clock's flops are cut into bands across the block and
# threaded in a serpentine, falling-edge flops first so a shift moves every bit by one.
# chains is a list of {clock {scan_in bits} {scan_out bits}}.
proc scan_stitch {chains limit} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
      error "scan: [$inst getName] has [llength $clocks] clocks"
    }
    set falling [string match SDFL* [[$inst getMaster] getName]]
    lassign [$inst getLocation] x y
    dict lappend by_clock [get_name [lindex $clocks 0]] [list $inst $falling $x $y]
  }

  set report {}
  foreach chain_set $chains {
    lassign $chain_set clock inputs outputs
    if {![dict exists $by_clock $clock]} { error "scan: no scan flops on $clock" }
    set flops [dict get $by_clock $clock]
    set count [llength $inputs]
    set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$per_chain > $limit} {
      puts "scan: $clock needs $per_chain flops a chain, over the target of $limit"
    }

    # bands by x, serpentine in y within a band
    set flops [lsort -integer -index 2 $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
      set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
      set band [lsort -integer -index 3 $band]
      set order [concat [lsearch -all -inline -index 1 $band 1] [lsearch -all -inline -index 1 $band 0]]

      set input [$block findBTerm [lindex $inputs $chain]]
      set previous [$input getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[lindex $inputs $chain]_scan"]
        $input connect $previous
      }
      foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        } elseif {[string match *u_outstage/g_pin*u_flop [$inst getName]]} {
          set previous [scan_tap $inst $previous]
        }
      }

      # the scan output leaves its tie and joins the last flop's output
      set port [$block findBTerm [lindex $outputs $chain]]
      set tied [$port getNet]
      $port disconnect
      $port connect $previous
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
      }
      lappend report [list $clock [lindex $inputs $chain] [llength $order]]
    }
  }
  foreach line $report { puts "scan: chain $line" }
  return $report
}

# A PHY pin flop passes the chain on through a small buffer of its own, so every pin's flop sees
# the same load whatever the next flop of the chain and its distance.
proc scan_tap {inst net} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "[$inst getName]_scan_tap"]
  set output [odb::dbNet_create $block "[$inst getName]_scan"]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$tap findITerm A] connect $net
  $net setDoNotTouch $held
  [$tap findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $tap setLocation $x [expr {$y + [[$inst getMaster] getHeight]}]
  $tap setPlacementStatus PLACED
  return $output
}

# A hardened block's chains end on its own scan outputs, which the top's scan outputs join.
# pairs is a list of {instance/pin port}.
proc scan_pass_through {pairs} {
  set block [ord::get_db_block]
  foreach pair $pairs {
    lassign $pair pin_name port_name
    set inst [$block findInst [file dirname $pin_name]]
    set iterm [$inst findITerm [file tail $pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[file dirname $pin_name]_[file tail $pin_name]_scan"]
      $iterm connect $net
    }
    set port [$block findBTerm $port_name]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  puts "scan: [llength $pairs] block scan outputs joined to the top's"
}
