# Ports of a level are placed by name groups. Each group keeps the order of
# its buses in the netlist, bit 0 first, so bus order holds from west to east
# and from south to north.

proc bus_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

# Ports whose names start with one of the prefixes, in prefix order, then by bus and bit.
proc ports_in_order {prefixes} {
  set block [ord::get_db_block]
  set ordered {}
  foreach prefix $prefixes {
    set bus_order {}
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $prefix $name]} continue
      lassign [bus_key $name] bus bit
      if {$bus ni $bus_order} {
        lappend bus_order $bus
      }
      dict lappend bits $bus [list $bit $name]
    }
    foreach bus $bus_order {
      foreach entry [lsort -integer -index 0 [dict get $bits $bus]] {
        lappend ordered [lindex $entry 1]
      }
    }
  }
  return $ordered
}

# Spreads the ports evenly from one coordinate to another along one edge, on
# the layer's tracks. Fails when the span has too few tracks for the pitch.
proc spread_pins {names edge from to layer min_pitch length} {
  set count [llength $names]
  if {$count == 0} return
  set tech [ord::get_db_tech]
  set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  if {$edge in {south north}} {
    set tracks [lmap x [$grid getGridX] { ord::dbu_to_microns $x }]
  } else {
    set tracks [lmap y [$grid getGridY] { ord::dbu_to_microns $y }]
  }
  set track_start [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - $track_start}]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  if {$count > 1 && $pitch < $min_pitch - 1e-6} {
    error "[llength $names] pins need [expr {$min_pitch * ($count - 1)}] um on the $edge edge, and the span is [expr {$to - $from}] um"
  }
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach name $names {
    set along [expr {$track_start + round(($from + $index * $pitch - $track_start) / $track_pitch) * $track_pitch}]
    switch $edge {
      south { set location [list $along [expr {$length / 2}]] }
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $length / 2}]] }
      west { set location [list [expr {$length / 2}] $along] }
      east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - $length / 2}] $along] }
    }
    if {$edge in {south north}} {
      set size [list [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]] $length]
    } else {
      set size [list $length [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Every port must have been given a place.
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] {
      if {[$pin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    error "ports without a place: [lrange $missing 0 20]"
  }
}
