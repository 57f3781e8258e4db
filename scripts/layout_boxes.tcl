# Writes the outline, cells, memories, partitions, keep-outs and pins of a database as boxes in um,
# for scripts/layout_png.py. Usage: LEVEL=... STAGE_IN=x.odb BOXES=x.txt openroad -exit scripts/layout_boxes.tcl
source flow/open.tcl
set block [ord::get_db_block]
set out [open $::env(BOXES) w]
proc um {value} { return [format %.3f [ord::dbu_to_microns $value]] }
proc box {out kind box} { puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]" }

set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
  set point [$corners get $i]
  lappend points [um [$point getX]] [um [$point getY]]
}
puts $out "die $points"
foreach blockage [$block getBlockages] { box $out keepout [$blockage getBBox] }
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "port_engine"} {
    box $out partition [$inst getBBox]
  } elseif {[$master isBlock]} {
    box $out memory [$inst getBBox]
  } elseif {[$inst isPlaced] && ![string match FILLER* [$master getName]]} {
    set kind cell
    if {[string match {*DFF*} [$master getName]] || [string match {SDF*} [$master getName]]} {
      set kind flop
    } elseif {[string match clkbuf* [$inst getName]] || [string match *_select_buffer [$inst getName]]} {
      set kind clock
    }
    box $out $kind [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] { box $out pin [$bpin getBBox] }
}
close $out
