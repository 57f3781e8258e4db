# hasel_dsc power grid: rails on M1 and M2, straps on M5, M6 and M7, pins on M7

source flow/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# M7 joins M6 with vias 78 nm apart, because the default arrays break the V6 spacing rule.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# partitions: their own grid ends in M6 pins, which the core's M7 straps cross
# The partitions' grid only adds the vias. With M7 straps of its own, those stopped short of the
# core's, which end at each partition's outline, and every partition was left off the supply.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells port_engine
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# memories: supply pins on M4, joined by M5 straps of their own
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# PHY port buffers, the band's output stages and the test-mode buffers keep their cells and
# nets through every repair. Their supplies are joined above, which global_connect would refuse
# once they are held. A band scan tap keeps its cell, and its output stays free for the scan route.
# The band's flops keep their output nets only, because repair must buffer their scan enable,
# scan and data inputs and refuses to at a held pin (RSZ-3006 on scan_en).
set held {outbuf_ 0 band 0 flop 0 test_mode_ 0}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(outbuf_|test_mode_)} $name -> kind]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    dict incr held $kind
  } elseif {[regexp {^u_band\d/g_pin.*u_flop$} $name]} {
    [[$inst findITerm QN] getNet] setDoNotTouch 1
    dict incr held flop
  } elseif {[regexp {^u_band\d/(g_pin|u_fwd_|u_leaf)} $name]} {
    $inst setDoNotTouch 1
    if {![string match *_scan_tap $name]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
      }
    }
    dict incr held band
  }
}
if {[dict get $held outbuf_] != 76 || [dict get $held band] != 84 || [dict get $held flop] != 72 || [dict get $held test_mode_] == 0} {
  error "pdn: [dict get $held outbuf_] PHY buffers (76 expected), [dict get $held band] band cells (84), [dict get $held flop] band flop outputs (72) and [dict get $held test_mode_] test-mode buffers held"
}

write_db $::env(STAGE_OUT)
