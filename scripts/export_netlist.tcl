# Netlist of a placed or routed database, and with SPEF set, its placement-estimated parasitics at one corner
# Usage: DB=4_place.odb NETLIST=out.v [SPEF=out.spef CORNER=slow|fast] openroad -no_init -exit scripts/export_netlist.tcl
# The SPEF is for trying the timing scripts before routing. Routed runs take the flow's extracted SPEF.

set db_file $::env(DB)
if {![file isfile $db_file]} {
  puts "export_netlist: FAIL, no database $db_file"
  exit 1
}

# kit and memory timing views of one corner, for the estimate
if {[info exists ::env(SPEF)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set kit_corner [dict get {slow SS fast FF} $::env(CORNER)]
  foreach vt {RVT LVT SLVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_${date}${suffix}
    }
  }
  foreach macro {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}

read_db $db_file
write_verilog $::env(NETLIST)

if {[info exists ::env(SPEF)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
puts "export_netlist: [file tail $::env(NETLIST)] written from $db_file"
