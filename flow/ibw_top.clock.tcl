set block [ord::get_db_block]
set database [ord::get_db]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# One buffer at x y driving a new net, which is returned. Every new cell is
# legalized later.
proc add_buffer {name cell input_net x y} {
  set inst [odb::dbInst_create $::block [$::database findMaster $cell] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  lappend ::clock_buffers $name
  return $output_net
}

# Buffers from one point to another, the last at the end point.
proc add_line {prefix cell input_net x0 y0 x1 y1 {count 0}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$count == 0} {
    set count [expr {max(1, int(ceil($length / $::clock_repeater_distance)))}]
  }
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [add_buffer ${prefix}_$step $cell $net $x $y]
    lappend ::trunk_nets [$net getName]
  }
  return $net
}

# Mean, least and greatest late clock arrival of pins
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {$value ne "" && $value ne "INF" && $value ne "-INF"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "no clock arrival at [lindex $pins 0] and [expr {[llength $pins] - 1}] more pins"
  }
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# PARTITION TREE
# A view of a placed partition gives no tree of its own, and the
# partition's budget stands in.
set view_latency [block_tree_latency]
set partition_latency [expr {$view_latency > 0 ? $view_latency : $partition_tree_budget}]
puts [format "clock: partition tree %.1f ps (view %.1f ps)" $partition_latency $view_latency]

# SINKS
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[string match fake* [$master getName]]} {
      lappend sram_pins $iterm
    } else {
      lappend partition_pins [list [[$iterm getInst] getName] $iterm]
    }
  } else {
    lappend register_pins $iterm
  }
}
set partition_pins [lmap pair [lsort -dictionary -index 0 $partition_pins] { lindex $pair 1 }]
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
puts "clock: [llength $partition_pins] partition pins, [llength $sram_pins] register file pins, [llength $register_pins] registers"

# TRUNK
# A balanced binary tree from the west port: to the middle of the band, to
# the middle of each half, then to a node above each partition's clock pin.
# Every node lies as far from the port as the eastern one, so the western
# partitions are padded by wire on the shared trunk instead of by buffers
# of their own. M7 runs north to south in this kit, so the trunk runs east
# on M6 and takes M7 for the short vertical pieces.
set clock_buffers {}
set trunk_nets {}
lassign [pin_center [$block findBTerm clk]] port_x trunk_y
set node_x {}
foreach iterm $partition_pins {
  lappend node_x [lindex [pin_center $iterm] 0]
}
set half_x [list [expr {([lindex $node_x 0] + [lindex $node_x 1]) / 2}] [expr {([lindex $node_x 2] + [lindex $node_x 3]) / 2}]]
set middle_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
set root_x [expr {$port_x + 2.0}]

set root_net [add_buffer clock_root $clock_trunk_cell $clock_net $root_x $trunk_y]
lappend trunk_nets [$root_net getName]
set middle_net [add_line clock_middle $clock_trunk_cell $root_net $root_x $trunk_y $middle_x $trunk_y]
set node_nets {}
foreach half {0 1} {
  set x [lindex $half_x $half]
  set half_net [add_line clock_half$half $clock_trunk_cell $middle_net $middle_x $trunk_y $x $trunk_y]
  foreach side {0 1} {
    set index [expr {2 * $half + $side}]
    lappend node_nets [add_line clock_node$index $clock_trunk_cell $half_net $x $trunk_y [lindex $node_x $index] $trunk_y]
  }
}

# PARTITION TAPS
# Each tap also keeps the length of trunk between the port and itself.
set taps {}
set trunk_lengths {}
set middle_length [expr {abs($middle_x - $root_x)}]
for {set index 0} {$index < 4} {incr index} {
  set pin [lindex $partition_pins $index]
  lassign [pin_center $pin] pin_x pin_y
  set net [add_buffer clock_partition$index $clock_drop_cell [lindex $node_nets $index] $pin_x [expr {$pin_y + 1.0}]]
  $pin connect $net
  dict set taps clock_partition$index [list partition [pin_names [list $pin]] [expr {$clock_insertion_target - $partition_latency}]]
  set half [lindex $half_x [expr {$index / 2}]]
  dict set trunk_lengths clock_partition$index [expr {$middle_length + abs($half - $middle_x) + abs([lindex $node_x $index] - $half)}]
}

# BAND TAPS
# Every band register hangs on one band root at the middle node, so that
# the band's padding is shared and its derate cancels on paths within the
# band. The sparse ends of the band get lines of their own from the root.
set regions [dict create \
  west [list -1e9 [lindex $half_x 0]] \
  middle [list [lindex $half_x 0] [lindex $half_x 1]] \
  east [list [lindex $half_x 1] 1e9]]

proc inside {x region} {
  lassign [dict get $::regions $region] low high
  return [expr {$x >= $low && $x < $high}]
}

set band_root_net [add_buffer clock_band_root $clock_tap_cell $middle_net $middle_x $trunk_y]
set band_nets {}
set band_sources {}
foreach region [dict keys $regions] {
  set members {}
  set sum_x 0.0
  foreach iterm $register_pins {
    set x [lindex [pin_center $iterm] 0]
    if {[inside $x $region]} {
      lappend members $iterm
      set sum_x [expr {$sum_x + $x}]
    }
  }
  if {![llength $members]} continue
  if {$region eq "middle"} {
    set source $band_root_net
    set x $middle_x
  } else {
    set x [expr {$sum_x / [llength $members]}]
    set source [add_line clock_band_${region}_line $clock_trunk_cell $band_root_net $middle_x $trunk_y $x $trunk_y]
  }
  dict set band_sources $region $source
  set net [add_buffer clock_band_$region $clock_tap_cell $source $x $trunk_y]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend band_nets [$net getName]
  dict set taps clock_band_$region [list band [pin_names $members] $clock_insertion_target]
  dict set trunk_lengths clock_band_$region [expr {$middle_length + abs($x - $middle_x)}]
}

# CONTROL CLOCK
# Padded below to meet clk at the registers that exchange data
set control_net [[$block findBTerm ctl_clk] getNet]
set control_pins [$control_net getITerms]
foreach iterm $control_pins {
  $iterm disconnect
}
lassign [pin_center [$block findBTerm ctl_clk]] control_x control_y
set net [add_buffer clock_control_root $clock_trunk_cell $control_net [expr {$control_x + 2.0}] $control_y]
set net [add_buffer clock_control $clock_tap_cell $net [expr {$control_x + 4.0}] $control_y]
foreach iterm $control_pins {
  $iterm connect $net
}
lappend band_nets [$net getName]
dict set taps clock_control [list control [pin_names $control_pins] $clock_insertion_target]
dict set trunk_lengths clock_control 0.0

# TRUNK RULE
set ndr_layers [join $clock_trunk_layers :]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_trunk_layers -]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
global_connect
detailed_placement

# LEAF TREES
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $band_nets -buf_list $clock_tree_cells -root_buf $clock_tap_cell {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ROUTED ARRIVALS
# The placement estimate misses part of the trunk's delay: on the first
# routed tops, a tap arrived about 0.15 ps later for each micron of trunk
# ahead of it (the partitions 154 to 181 ps, the middle of the band 114 ps),
# while the control clock, which has no trunk, kept its time. Every tap is
# padded to its target as it will arrive once routed.
proc expected {name pins} {
  return [expr {[lindex [arrivals $pins] 0] + $::clock_trunk_growth * [dict get $::trunk_lengths $name]}]
}

# PADDING
# Buffers go in front of a tap's first cell until the mean arrival at its
# sinks meets its target. Padding cannot be taken back, so the first two
# rounds stop short with the slower pad cell and a third trims with the
# faster one. The first pad costs more than the rest, as it drives the
# tap's larger input.
proc add_pads {name cell count suffix} {
  set first [$::block findInst $name]
  set input [$first findITerm A]
  set input_net [$input getNet]
  $input disconnect
  lassign [$first getLocation] x y
  set x [microns $x]
  set y [microns $y]
  $input connect [add_line ${name}_$suffix $cell $input_net $x $y $x [expr {$y + 0.01}] $count]
}

proc pad_taps {names} {
  foreach {round cell share} [list 1 $::clock_pad_cell 0.8 2 $::clock_pad_cell 1.0 3 $::clock_trim_cell 1.0] {
    set delay [expr {$round < 3 ? $::pad_delay : $::trim_delay}]
    set added 0
    foreach name $names {
      lassign [dict get $::taps $name] kind pins target
      set mean [expected $name $pins]
      set steps [expr {$share * ($target - $mean) / $delay}]
      set count [expr {$round < 3 ? int(floor($steps)) : int(round($steps))}]
      puts [format "clock: round %d %-22s mean %6.1f target %6.1f pad %d" $round $name $mean $target $count]
      if {$count <= 0} continue
      add_pads $name $cell $count pad$round
      incr added $count
    }
    if {$added == 0} continue
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Delay of one pad buffer, from the first tap that got several
    foreach name $names {
      set pads [lsearch -all -inline $::clock_buffers ${name}_pad${round}_*]
      if {$round == 1 && [llength $pads] >= 4} {
        set first [get_property [get_pins [lindex $pads 0]/A] arrival_max_rise]
        set last [get_property [get_pins [lindex $pads end]/Y] arrival_max_rise]
        set ::pad_delay [expr {($last - $first) / [llength $pads]}]
        puts [format "clock: pad buffer %.1f ps" $::pad_delay]
        break
      }
    }
  }
}

# TARGETS
# Where the trunk reaches a partition pin later than the partition's own
# tree allows, every other register follows the partitions' registers, so
# that the skew across the levels stays small, and the miss is reported.
set partition_arrival 0.0
dict for {name tap} $taps {
  lassign $tap kind pins target
  if {$kind eq "partition"} {
    set partition_arrival [expr {max($partition_arrival, [expected $name $pins], $target)}]
  }
}
set register_target [expr {max($clock_insertion_target, $partition_arrival + $partition_latency)}]
puts [format "clock: partition registers at %.1f ps, band registers aimed at %.1f ps" \
  [expr {$partition_arrival + $partition_latency}] $register_target]
if {$register_target > $clock_insertion_limit} {
  puts [format "clock: registers aimed %.1f ps past the ceiling of %.1f ps" [expr {$register_target - $clock_insertion_limit}] $clock_insertion_limit]
}
dict for {name tap} $taps {
  lassign $tap kind pins target
  dict set taps $name [list $kind $pins [dict get [list partition $partition_arrival band $register_target \
    control $register_target files [expr {$register_target - $sram_clock_lead}]] $kind]]
}

set pad_delay $clock_pad_estimate
set trim_delay $clock_trim_estimate

# Shared band padding
set room 1e9
foreach name [dict keys $taps] {
  lassign [dict get $taps $name] kind pins target
  if {$kind eq "band"} {
    set room [expr {min($room, $target - [expected $name $pins])}]
  }
}
set count [expr {int(floor($room / $pad_delay - 0.5))}]
puts [format "clock: band root padding %d" $count]
if {$count > 0} {
  add_pads clock_band_root $clock_pad_cell $count shared
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
pad_taps [dict keys $taps]

# REGISTER FILES
# The tree builder would put the register files on a tree of their own.
# They hang on the band's tree instead, sharing all but its last levels
# with the registers around them. Each pair of facing macros gets a small
# buffer beside a branch and a driver at its four clock pins. The branch
# is the latest within reach that leaves time for the two, and padding
# makes up the rest. The branch sees one short wire and one small input,
# so its registers keep their arrival.

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets of a region's tree, and of the band's padding and lines above it
proc tree_branches {region} {
  set source [dict get $::band_sources $region]
  set found {}
  set net $source
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match clock_band_* [$driver getName]]} break
    lassign [$driver getLocation] x y
    lappend found [list [$net getName] [$driver getName] [microns $x] [microns $y]]
    set net [[$driver findITerm A] getNet]
  }
  set queue [list $source]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match clock_* [$inst getName]] && ![string match clock_band_${region}* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend found [list [$output getName] [$inst getName] [microns $x] [microns $y]]
      lappend queue $output
    }
  }
  return $found
}

proc pick_branch {branches x y latest} {
  foreach reach [list $::sram_branch_reach [expr {2 * $::sram_branch_reach}] 1e9] {
    set best {}
    set best_arrival -1e9
    foreach branch $branches {
      lassign $branch net driver branch_x branch_y
      set arrival [get_property [get_pins $driver/Y] arrival_max_rise]
      if {abs($branch_x - $x) + abs($branch_y - $y) > $reach || $arrival > $latest} continue
      if {$arrival > $best_arrival} {
        set best_arrival $arrival
        set best $branch
      }
    }
    if {[llength $best]} {
      return $best
    }
  }
  error "no branch of the band's tree arrives before $latest ps"
}

set file_groups {}
dict for {region source} $regions {
  set members {}
  foreach iterm $sram_pins {
    lassign [pin_center $iterm] pin_x pin_y
    if {[inside $pin_x $region]} {
      lappend members [list $pin_x $pin_y $iterm]
    }
  }
  set groups {}
  set group {}
  foreach member [lsort -real -index 0 $members] {
    if {[llength $group] && [lindex $member 0] - [lindex $group 0 0] > $sram_group_span} {
      lappend groups $group
      set group {}
    }
    lappend group $member
  }
  if {[llength $group]} {
    lappend groups $group
  }
  set branches [tree_branches $region]
  set count 0
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
      lappend pins [lindex $member 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set name clock_files_${region}_$count
    set target [expr {$register_target - $sram_clock_lead}]
    dict set trunk_lengths $name [dict get $trunk_lengths clock_band_$region]
    set growth [expr {$clock_trunk_growth * [dict get $trunk_lengths $name]}]
    set branch [pick_branch $branches $x $y [expr {$target - $growth - $sram_branch_estimate}]]
    lassign $branch branch_net driver branch_x branch_y
    set net [add_buffer $name $clock_branch_cell [$block findNet $branch_net] $branch_x [expr {$branch_y + 0.3}]]
    set net [add_line ${name}_drive $clock_file_cell $net $branch_x $branch_y $x $y]
    foreach pin $pins {
      $pin connect $net
    }
    dict set taps $name [list files [pin_names $pins] $target]
    lappend file_groups [list $name $branches $x $y $target $pins]
    incr count
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# A late group moves to an earlier branch. A move changes the length of
# its line, so the delay is measured again after each.
foreach attempt {1 2 3} {
  set moved 0
  foreach group $file_groups {
    lassign $group name branches x y target pins
    set mean [expected $name [pin_names $pins]]
    if {$mean <= $target} continue
    set delay [expr {$mean - [get_property [get_pins $name/A] arrival_max_rise]}]
    set branch [pick_branch $branches $x $y [expr {$target - $delay}]]
    set input [[$block findInst $name] findITerm A]
    $input disconnect
    $input connect [$block findNet [lindex $branch 0]]
    lassign $branch net driver branch_x branch_y
    [$block findInst $name] setLocation [expr {round($branch_x * $dbu)}] [expr {round(($branch_y + 0.3) * $dbu)}]
    incr moved
  }
  if {$moved == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
pad_taps [lmap group $file_groups { lindex $group 0 }]
foreach group $file_groups {
  set name [lindex $group 0]
  set branch [[[$block findInst $name] findITerm A] getNet]
  puts "clock: $name hangs on [$branch getName]"
}

# Repairs would size or remove the trunk and the padding otherwise
foreach name $clock_buffers {
  set_dont_touch [get_cells $name]
}

# REPORT
dict for {name tap} $taps {
  lassign $tap kind pins target
  lassign [arrivals $pins] mean low high
  puts [format "clock: %-18s %5d sinks mean %6.1f min %6.1f max %6.1f routed %6.1f target %6.1f" $name [llength $pins] \
    $mean $low $high [expected $name $pins] $target]
}
