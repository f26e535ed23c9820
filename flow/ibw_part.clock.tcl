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
# An ICGx4 drives 12 registers within 60 um straight away. With 32, the tree
# builder hung a buffer under a third of the copies, and that extra level
# set the depth of the whole balanced tree.
set gate_cluster 12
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

# The gates are ICGx1, which pass the clock slowly into a cluster. Every
# copy becomes the fast flavour's ICGx4, about 15 ps quicker.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
puts "clock gates: [llength $gates], copies added $copies, all $clock_gate_cell"

# TEST SIGNALS
# test_mode and scan_en are constant in both modes, so the repairs leave
# their nets alone and never split them. Placement has already put buffers
# behind the ports, so every net of those buffer trees is split here, down
# to groups of 16 pins within 60 um.
proc tree_nets {net} {
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && $next ni $nets} {
          lappend nets $next
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

proc test_signal_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {test_mode scan_en} {
    lappend nets {*}[tree_nets [[$block findBTerm $port] getNet]]
  }
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      foreach net [tree_nets [[$gate findITerm SE] getNet]] {
        if {$net ni $nets} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

set test_nets [test_signal_nets]

# The repairs after placement left small inverters and buffers in these
# trees, some of them driving a dozen enables, so those are made strong.
set strong_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
set strong_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
foreach net $test_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INVx(1|2|3|p)} $master]} {
      $inst swapMaster $strong_inverter
    } elseif {[regexp {^BUFx(2|3)_} $master]} {
      $inst swapMaster $strong_buffer
    }
  }
}

# The upper levels drive few buffers, so they take a stronger cell and
# fewer loads, and a span held to 150 um keeps their wires short. The span
# grows past that only where a level would merge nothing.
set leaf_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set branch_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set added 0
foreach net $test_nets {
  set span 60.0
  set count 16
  set buffer $leaf_buffer
  set levels 0
  while {1} {
    set loads [load_pins $net]
    set groups [split_by_location $loads $count $span]
    if {[llength $groups] < 2} break
    if {[llength $groups] == [llength $loads]} {
      set span [expr {2 * $span}]
      continue
    }
    incr added [llength [split_net $net $groups $buffer test_tree A Y]]
    incr levels
    set span [expr {min(2 * $span, 150.0)}]
    set count 6
    set buffer $branch_buffer
  }

  # The top level gets a strong buffer at the centre of its loads and one
  # beside the net's driver, which may be a small port or repair buffer.
  if {$levels > 1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [load_pins $net]
    incr added [llength [split_net $net [split_by_location $loads [llength $loads] 1e6] $branch_buffer test_tree A Y]]
    if {$driver ne ""} {
      set box [$driver getBBox]
      set group [lmap iterm [load_pins $net] { list $iterm 0 0 }]
      set inst [lindex [split_net $net [list $group] $branch_buffer test_tree A Y] 0]
      place_at $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits]}]
      incr added
    }
  }
}

puts "test signals: [llength $test_nets] nets, $added buffers"

# PORT BUFFERS
# The repairs after placement replace some port buffers with inverter
# pairs or fold them into gates, mostly on the critical lnk_rsp inputs.
# Every port whose net does not meet a single buffer gets one back here,
# strong enough to need no sizing, and held against the later repairs.
set port_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $clock_net} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  set name [$bterm getName]
  set inst [odb::dbInst_create $block $port_master "port_buffer_[llength $restored]"]
  set inner [odb::dbNet_create $block "port_buffer_net_[llength $restored]"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits], $core_margin + 1.0), [ord::dbu_to_microns [[$block getDieArea] xMax]] - $core_margin - 2.0)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / [$block getDefUnits], $core_margin + 1.0), [ord::dbu_to_microns [[$block getDieArea] yMax]] - $core_margin - 2.0)}]
  place_at $inst $x $y
  lappend restored $name
}
if {[llength $restored]} {
  set_dont_touch [get_cells -quiet port_buffer_*]
}
puts "port buffers: [llength $restored] restored ([lrange $restored 0 9])"

# TEST SIGNAL TREES
# The repairs do not time these constant nets, so setup repair took out or
# shrank their buffers as free area, and one BUFx4f was left driving 56
# pins, 43 ps over the slew limit. Every buffer and inverter of the trees
# is held as built.
set held 0
foreach net [test_signal_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
puts "test signal trees: $held cells held"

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
# The clock is routed on M5 and M6 only, so the trunks are priced at those
# layers' resistance. Strong inverters and buffers drive the long branches,
# since every stage that the distance from the north pin to the south
# corners costs adds to the insertion delay.
set_routing_layers -clock $clock_min_layer-$clock_max_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {INVx13_ASAP7_75t_SL INVx11_ASAP7_75t_SL INVx8_ASAP7_75t_SL INVx6_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCH
# Each macro gets a chain of buffers from a nearby net of the free part of
# the register tree, the last one beside its clock pins. The chain is made
# longer or shorter until the macro leads the register median by
# sram_clock_lead, within 6 ps; a chain that is late at its shortest moves
# to an earlier net.
set sram_clock_lead 50.0
# BUFx8 every 60 um took about 45 ps a stage, too slow for the gather files
# at the west edge to lead the quicker register tree.
set sram_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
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
# The tree holds inverters, so only nets of the clock's own polarity are
# taps.
set taps {}
set queue [list [list $clock_net 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} continue
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} continue
    set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
    lappend queue [list $next $polarity]
    if {$polarity} continue
    set location [$inst getLocation]
    lappend taps [list $next "[$inst getName]/Y" [expr {[lindex $location 0] / double($units)}] [expr {[lindex $location 1] / double($units)}]]
  }
}

# Replaces a macro's chain with LENGTH buffers from TAP, the first beside
# the tap's driver and the last beside the macro, so that the tap net
# carries one more pin and no long wire.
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
    set share [expr {double($index - 1) / ($length - 1)}]
    place_at $inst [expr {$tap_x + ($x - $tap_x) * $share}] [expr {$tap_y + ($y - $tap_y) * $share}]
    lappend chain $inst
  }
  dict set branches $name [list $x $y $pins $chain]
}

# CLOCK CELL SPACING
# The strong buffers of the tree draw the most current of any cells, and
# where two or three of them abutted between two strap vias, the M1 and M2
# rail beside them dropped 6 to 7 mV. Each keeps 1.35 um clear on both
# sides, so that at most two share the 5.4 um between straps.
set_placement_padding -masters {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -left 25 -right 25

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

# A chain needs a buffer for every sram_buffer_span um of its way, and at
# least two, and each buffer takes about sram_buffer_delay. Of the nets
# from which such a chain can still reach AIM, the latest is taken, so that
# the macro shares as much of the registers' clock path as it can; if none
# can, the one that misses by least. Returns the tap, its arrival and the
# chain length.
set sram_buffer_span 80.0
set sram_buffer_delay 35.0
proc pick_tap {x y aim} {
  global taps tap_arrivals sram_buffer_span sram_buffer_delay
  set best {}
  set best_key {}
  foreach tap $taps tap_arrival $tap_arrivals {
    lassign $tap net driver tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set shortest [expr {max(2, int(ceil($distance / $sram_buffer_span)) + 1)}]
    set spare [expr {$aim - $tap_arrival - $shortest * $sram_buffer_delay}]
    set key [expr {$spare >= 0 ? [list 1 $tap_arrival [expr {-$distance}]] : [list 0 $spare 0]}]
    if {$best eq "" || [lindex $key 0] > [lindex $best_key 0] ||
        ([lindex $key 0] == [lindex $best_key 0] && ([lindex $key 1] > [lindex $best_key 1] ||
        ([lindex $key 1] == [lindex $best_key 1] && [lindex $key 2] > [lindex $best_key 2])))} {
      set best_key $key
      set length [expr {max($shortest, int(round(($aim - $tap_arrival) / $sram_buffer_delay)))}]
      set best [list $tap $tap_arrival $length $shortest]
    }
  }
  return $best
}

set tap_arrivals [lmap tap $taps {arrival [lindex $tap 1]}]
set choice {}
dict for {name branch} $branches {
  lassign $branch x y
  set choice_now [pick_tap $x $y $aim]
  dict set choice $name $choice_now
  build_chain $name [lindex $choice_now 2] [lindex $choice_now 0]
}

# Each round moves a chain by at most two buffers, because chains that
# share a tap pull on each other. The aim follows the median as the tree's
# load changes.
set settled {}
set last [dict map {name value} $choice { list }]
for {set round 0} {$round < 12} {incr round} {
  estimate_parasitics -placement
  set median [register_median]
  set aim [expr {$median - $sram_clock_lead}]
  set tap_arrivals [lmap tap $taps {arrival [lindex $tap 1]}]
  set worst 0.0
  set changes 0
  dict for {name branch} $branches {
    lassign $branch x y pins chain
    lassign [dict get $choice $name] tap tap_arrival length shortest
    set error [expr {[arrival [lindex $pins 0]] - $aim}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) <= 6.0 || [dict exists $settled $name]} continue
    # A chain that swings across the aim keeps the closer of its two lengths.
    set previous [dict get $last $name]
    dict set last $name [list $length $error [dict get $choice $name]]
    if {[llength $previous] && [lindex $previous 1] * $error < 0} {
      if {abs([lindex $previous 1]) < abs($error)} {
        dict set choice $name [lindex $previous 2]
        lassign [lindex $previous 2] tap tap_arrival length shortest
        build_chain $name $length $tap
        incr changes
      }
      dict set settled $name 1
      continue
    }
    set steps [expr {min(2, max(1, int(round(abs($error) / $sram_buffer_delay))))}]
    if {$error < 0} {
      incr length $steps
    } elseif {$length - $steps >= $shortest} {
      incr length -$steps
    } else {
      lassign [pick_tap $x $y [expr {$aim - $error}]] tap tap_arrival length shortest
    }
    dict set choice $name [list $tap $tap_arrival $length $shortest]
    build_chain $name $length $tap
    incr changes
  }
  puts "sram branch round $round: register median [format %.1f $median], aim [format %.1f $aim], worst miss [format %.1f $worst] ps, $changes chains changed"
  if {$changes == 0} break
}
