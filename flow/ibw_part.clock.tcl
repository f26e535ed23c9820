set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Splits pins into groups of at most COUNT pins and SPAN um of half
# perimeter, halving the longer side each time.
proc split_by_location {pins count span} {
  set units [[ord::get_db_block] getDefUnits]
  set points {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  set pending [list $points]
  set groups {}
  while {[llength $pending]} {
    set group [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set xs [lsort -real [lmap point $group {lindex $point 1}]]
    set ys [lsort -real [lmap point $group {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $group] <= $count && $width + $height <= $span || [llength $group] < 2} {
      lappend groups $group
      continue
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

proc centre {group} {
  set x 0.0
  set y 0.0
  foreach point $group {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set count [llength $group]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst x y} {
  set units [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Moves each group of pins to a new net behind a cell of MASTER at the
# group's centre, and returns the new cells.
proc split_net {net groups master prefix input output} {
  set block [ord::get_db_block]
  set cells {}
  foreach group $groups {
    set index [incr ::split_count]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set branch [odb::dbNet_create $block ${prefix}_net_$index]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$inst findITerm $output] connect $branch
    [$inst findITerm $input] connect $net
    place_at $inst {*}[centre $group]
    lappend cells $inst
  }
  return $cells
}
set ::split_count 0

# CLOCK GATES
# Each gate is copied once for every cluster of its registers, and the copy
# stands among them. Gated registers then sit as deep as free ones, and the
# enable is timed against a clock that arrives late, as the registers' does.
set gate_cluster 32
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set groups [split_by_location [load_pins $gated] $gate_cluster 60.0]
  if {[llength $groups] < 2} continue
  place_at $gate {*}[centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy[incr copies]"]
    set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $net
    }
    place_at $copy {*}[centre $group]
  }
}
puts "clock gates: [llength $gates], copies added $copies"

# TEST SIGNALS
# test_mode and scan_en are constant in both modes, so the repairs leave
# their nets alone. The clock gates' test enables would see a slow edge
# across the die, so they get a tree here.
set test_nets {}
foreach port {test_mode scan_en} {
  lappend test_nets [[$block findBTerm $port] getNet]
}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]]} {
    set net [[$gate findITerm SE] getNet]
    if {$net ni $test_nets} {
      lappend test_nets $net
    }
  }
}
set test_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set added 0
foreach net $test_nets {
  set span 60.0
  while {1} {
    set groups [split_by_location [load_pins $net] 16 $span]
    if {[llength $groups] < 2} break
    incr added [llength [split_net $net $groups $test_buffer test_tree A Y]]
    set span 1e6
  }
}
puts "test signals: [llength $test_nets] nets, $added buffers"

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own. They are
# taken off the clock and given a branch of their own once the registers'
# tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] eq $clock_net} {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} \
  {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCH
# Each macro gets a chain of buffers from a nearby net of the free part of
# the register tree, the last one beside its clock pins. The chain is made
# longer or shorter until the macro leads the register median by
# sram_clock_lead, within 6 ps; a chain that is late at one buffer moves to
# an earlier net.
set sram_clock_lead 75.0
set sram_tap_reach 80.0
set sram_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set units [$block getDefUnits]

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_median {} {
  set times {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
    if {[string match fake* [get_property [get_property $pin instance] ref_name]]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time > -1e6} {
      lappend times $time
    }
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

# Nets of the tree that no clock gate lies ahead of, with their driver.
set taps {}
set queue [list $clock_net]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    lappend queue $next
    set location [$inst getLocation]
    lappend taps [list $next "[$inst getName]/Y" [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]]
  }
}

# Replaces a macro's chain with LENGTH buffers from TAP, spread evenly from
# the tap's driver to the macro, so that the tap sees one short wire.
proc build_chain {name length tap} {
  global block sram_buffer branches
  lassign [dict get $branches $name] x y pins chain
  foreach inst $chain {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && $net ne [dict get $::macro_nets $name]} {
      odb::dbNet_destroy $net
    }
  }
  set chain {}
  lassign $tap input driver tap_x tap_y
  for {set index 1} {$index <= $length} {incr index} {
    set inst [odb::dbInst_create $block $sram_buffer "${name}_clock_$index"]
    [$inst findITerm A] connect $input
    if {$index == $length} {
      set input [dict get $::macro_nets $name]
    } else {
      set input [odb::dbNet_create $block "${name}_clock_net_$index"]
    }
    [$inst findITerm Y] connect $input
    set share [expr {double($index) / $length}]
    place_at $inst [expr {$tap_x + ($x - $tap_x) * $share}] [expr {$tap_y + ($y - $tap_y) * $share}]
    lappend chain $inst
  }
  dict set branches $name [list $x $y $pins $chain]
}

# The median is taken once the tree's cells stand on legal sites.
detailed_placement
estimate_parasitics -placement
set median [register_median]
set aim [expr {$median - $sram_clock_lead}]
set branches {}
set ::macro_nets {}
foreach iterm $sram_pins {
  set name [[$iterm getInst] getName]
  if {![dict exists $::macro_nets $name]} {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    dict set ::macro_nets $name [odb::dbNet_create $block "${name}_clock"]
    dict set branches $name [list $x $y {} {}]
  }
  $iterm connect [dict get $::macro_nets $name]
  lassign [dict get $branches $name] x y pins chain
  dict set branches $name [list $x $y [concat $pins [list "$name/[[$iterm getMTerm] getName]"]] $chain]
}

# The latest net within reach that arrives before LATEST, else the
# earliest one within twice the reach. The clock's root net is never
# tapped, since a wire across the die there slows the whole tree.
proc pick_tap {x y latest} {
  global taps tap_arrivals sram_tap_reach
  set best {}
  set best_arrival -1e9
  set earliest {}
  set earliest_arrival 1e9
  foreach tap $taps tap_arrival $tap_arrivals {
    lassign $tap net driver tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance <= $sram_tap_reach && $tap_arrival <= $latest && $tap_arrival > $best_arrival} {
      set best_arrival $tap_arrival
      set best [list $tap $tap_arrival]
    }
    if {$distance <= 2 * $sram_tap_reach && $tap_arrival < $earliest_arrival} {
      set earliest_arrival $tap_arrival
      set earliest [list $tap $tap_arrival]
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {$earliest ne ""} {
    return $earliest
  }
  set nearest_distance 1e9
  foreach tap $taps tap_arrival $tap_arrivals {
    lassign $tap net driver tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set earliest [list $tap $tap_arrival]
    }
  }
  return $earliest
}

# First guess: room for one buffer, and one more for every 18 ps left to
# the aim.
set tap_arrivals [lmap tap $taps {arrival [lindex $tap 1]}]
set choice {}
dict for {name branch} $branches {
  lassign $branch x y
  lassign [pick_tap $x $y [expr {$aim - 25.0}]] tap tap_arrival
  set length [expr {max(1, int(round(($aim - $tap_arrival - 25.0) / 18.0)) + 1)}]
  dict set choice $name [list $tap $tap_arrival $length]
  build_chain $name $length $tap
}

# Each round moves a chain by at most two buffers, because chains that
# share a tap pull on each other. The aim follows the median as the tree's
# load changes.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set median [register_median]
  set aim [expr {$median - $sram_clock_lead}]
  set tap_arrivals [lmap tap $taps {arrival [lindex $tap 1]}]
  set worst 0.0
  set changes 0
  dict for {name branch} $branches {
    lassign $branch x y pins chain
    lassign [dict get $choice $name] tap tap_arrival length
    set error [expr {[arrival [lindex $pins 0]] - $aim}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= 6.0} continue
    set steps [expr {min(2, max(1, int(round(abs($error) / 18.0))))}]
    if {$error < 0} {
      incr length $steps
    } elseif {$length > $steps} {
      incr length -$steps
    } else {
      lassign [pick_tap $x $y [expr {$tap_arrival - $error}]] tap tap_arrival
    }
    dict set choice $name [list $tap $tap_arrival $length]
    build_chain $name $length $tap
    incr changes
  }
  puts "sram branch round $round: register median [format %.1f $median], aim [format %.1f $aim], worst miss [format %.1f $worst] ps, $changes chains changed"
  if {$changes == 0} break
}
