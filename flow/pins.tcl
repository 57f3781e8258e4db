# Pins in rows along an edge

# Spreads ports evenly over a segment of the die's north or south edge on a vertical layer,
# or of its west or east edge on a horizontal layer, snapped to that layer's track pitch.
proc place_pin_row {ports layer edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
  set count [llength $ports]
  if {$count == 0} { error "pins: no ports for the $edge row from $from to $to" }
  set step [expr {($to - $from) / double($count)}]
  if {$step * 1000 < 2 * $pitch} { error "pins: $count ports don't fit from $from to $to on $layer" }
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {round($position * 1000 / $pitch) * $pitch / 1000.0}]
    switch $edge {
      north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $track] }
    }
    place_pin -pin_name [get_name $port] -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# ports of a pattern list, in bus order
proc ports_in_order {patterns} {
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} { error "pins: no port matches $pattern" }
    set named {}
    foreach port $found {
      set name [get_name $port]
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend named [list $name $bit $port]
    }
    foreach entry [lsort -integer -index 1 $named] { lappend ports [lindex $entry 2] }
  }
  return $ports
}
