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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_names {iterms} {
  set names {}
  foreach iterm $iterms {
    lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $names
}

# PARTITION TREE
# The band's registers meet the mean arrival at the partition's registers,
# which its abstract stage writes for each corner.
if {![info exists ::env(BLOCK_LIB)] || $::env(BLOCK_LIB) eq ""} {
  error "the top's tree needs the partition's view"
}
set partition_latency [block_register_latency slow]
set partition_latency_fast [block_register_latency fast]
puts [format "clock: partition registers %.1f ps slow, %.1f ps fast from the pin (latest %.1f ps slow)" \
  $partition_latency $partition_latency_fast [block_tree_latency]]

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
# An H-tree from the west port: to the middle of the band, to the middle of
# each half, then to a node above each partition's clock pin. Each level's
# lines have the same length and repeater count, and every group of sinks,
# partition or band, starts at one of the four nodes, so every clock path
# crosses the same cells and wire up to its drop. M7 runs north to south in this kit, so the trunk runs
# east on M6 and takes M7 for the vertical pieces.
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

proc repeaters {length} {
  return [expr {max(1, int(ceil($length / $::clock_repeater_distance)))}]
}
set middle_length [expr {abs($middle_x - $root_x)}]
set half_length [expr {max(abs([lindex $half_x 0] - $middle_x), abs([lindex $half_x 1] - $middle_x))}]
set node_length 0.0
for {set index 0} {$index < 4} {incr index} {
  set node_length [expr {max($node_length, abs([lindex $node_x $index] - [lindex $half_x [expr {$index / 2}]]))}]
}
set stage_counts [list [repeaters $middle_length] [repeaters $half_length] [repeaters $node_length]]
set trunk_length [expr {$middle_length + $half_length + $node_length}]
puts [format "clock: trunk %.1f um, %s repeaters on its three levels" $trunk_length $stage_counts]

set root_net [add_buffer clock_root $clock_trunk_cell $clock_net $root_x $trunk_y]
lappend trunk_nets [$root_net getName]
set middle_net [add_line clock_middle $clock_trunk_cell $root_net $root_x $trunk_y $middle_x $trunk_y [lindex $stage_counts 0]]
set node_nets {}
foreach half {0 1} {
  set x [lindex $half_x $half]
  set half_net [add_line clock_half$half $clock_trunk_cell $middle_net $middle_x $trunk_y $x $trunk_y [lindex $stage_counts 1]]
  foreach side {0 1} {
    set index [expr {2 * $half + $side}]
    lappend node_nets [add_line clock_node$index $clock_trunk_cell $half_net $x $trunk_y [lindex $node_x $index] $trunk_y \
      [lindex $stage_counts 2]]
  }
}

# DROPS
# Each node drives a drop beside its partition's clock pin. The band's port
# registers at the east edge hang on the east node through a drop of their
# own beside the partition's. Every other band register hangs on the
# middle node through a copy of a partition's branch, with the same lines,
# repeaters and drop, so that paths inside the band share the whole tree
# above their own. The copy's first repeater stands beside the last one of
# the middle line and takes the same input, so that the middle node keeps
# its two equal half lines. The copy runs out east, north and back to the
# middle, two lines of half a half line and one of a node line.
set taps {}
set trunk_lengths {}
for {set index 0} {$index < 4} {incr index} {
  set pin [lindex $partition_pins $index]
  lassign [pin_center $pin] pin_x pin_y
  set net [add_buffer clock_partition$index $clock_drop_cell [lindex $node_nets $index] $pin_x [expr {$pin_y + 1.0}]]
  $pin connect $net
  dict set taps clock_partition$index [list partition [pin_names [list $pin]] 0.0]
  dict set trunk_lengths clock_partition$index $trunk_length
}
set drop_y [expr {[lindex [pin_center [lindex $partition_pins 0]] 1] + 3.0}]

if {[lindex $stage_counts 1] != 2 || [lindex $stage_counts 2] != 1} {
  error "the band's copy of a branch is drawn for two half-line and one node-line repeaters, not $stage_counts"
}
set step [expr {$half_length / 2}]
set branch_y [expr {$trunk_y - $branch_offset}]
set last_middle [$block findInst clock_middle_[lindex $stage_counts 0]]
set branch_root [add_buffer clock_branch_root $clock_trunk_cell [[$last_middle findITerm A] getNet] $middle_x $branch_y]
lappend trunk_nets [$branch_root getName]
set net [add_line clock_branch_out $clock_trunk_cell $branch_root $middle_x $branch_y [expr {$middle_x + $step}] $branch_y 1]
set net [add_line clock_branch_turn $clock_trunk_cell $net [expr {$middle_x + $step}] $branch_y \
  [expr {$middle_x + $step / 2}] [expr {$branch_y + $step / 2}] 1]
set middle_branch_net [add_line clock_branch_back $clock_trunk_cell $net [expr {$middle_x + $step / 2}] \
  [expr {$branch_y + $step / 2}] $middle_x [expr {$branch_y + $step / 2 - $node_length / 2}] 1]

set groups [dict create middle [list $middle_branch_net $middle_x] east [list [lindex $node_nets 3] [lindex $node_x 3]]]
set members [dict create middle {} east {}]
foreach iterm $register_pins {
  set group middle
  foreach pattern $band_port_registers {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      set group east
    }
  }
  dict lappend members $group $iterm
}

set band_nets {}
set band_sources {}
dict for {group source} $groups {
  lassign $source source_net x
  if {![llength [dict get $members $group]]} {
    error "no band register belongs to the $group group"
  }
  set net [add_buffer clock_band_$group $clock_drop_cell $source_net [expr {$x + 3.0}] $drop_y]
  foreach iterm [dict get $members $group] {
    $iterm connect $net
  }
  dict set band_sources $group $net
  lappend band_nets [$net getName]
  dict set taps clock_band_$group [list band [pin_names [dict get $members $group]] 0.0]
  dict set trunk_lengths clock_band_$group $trunk_length
}

# CONTROL CLOCK
# ctl_clk is clk divided outside the block, and its registers exchange data
# with clk's registers in the band. It takes a copy of clk's path to the
# west node: the same lines and repeaters, run east beside the
# trunk and back, so that the two clocks keep their offset at every corner.
set control_net [[$block findBTerm ctl_clk] getNet]
set control_pins [$control_net getITerms]
foreach iterm $control_pins {
  $iterm disconnect
}
lassign [pin_center [$block findBTerm ctl_clk]] control_x control_y
set control_root_x [expr {$control_x + 2.0}]
set control_out_y [expr {$trunk_y + $control_trunk_offset}]
set control_back_y [expr {$trunk_y + 2 * $control_trunk_offset}]
set control_turn_x [expr {$control_root_x + $middle_length}]
set half_end_x [expr {$control_turn_x - $half_length}]
set node_end_x [expr {$half_end_x - $node_length}]
set net [add_buffer clock_control_root $clock_trunk_cell $control_net $control_root_x $control_y]
lappend trunk_nets [$net getName]
set net [add_line clock_control_middle $clock_trunk_cell $net $control_root_x $control_out_y $control_turn_x $control_out_y [lindex $stage_counts 0]]
set net [add_line clock_control_half $clock_trunk_cell $net $control_turn_x $control_back_y $half_end_x $control_back_y [lindex $stage_counts 1]]
set net [add_line clock_control_node $clock_trunk_cell $net $half_end_x $control_back_y $node_end_x $control_back_y [lindex $stage_counts 2]]
lassign [pin_center [lindex $partition_pins 0]] pin_x pin_y
set net [add_buffer clock_control $clock_drop_cell $net $node_end_x [expr {$pin_y + 3.0}]]
foreach iterm $control_pins {
  $iterm connect $net
}
lappend band_nets [$net getName]
dict set taps clock_control [list control [pin_names $control_pins] 0.0]
dict set trunk_lengths clock_control $trunk_length

# TRUNK RULE
# The router writes wide wires on M6 and M7 at the least width and drops
# the whole rule, so the trunk keeps the default width and only doubles its
# spacing, which holds its coupling the same along the band.
set ndr_layers [join $clock_trunk_layers :]
create_ndr -name clock_trunk -spacing [list $ndr_layers *2]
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
# The placement estimate misses part of a trunk's delay: on the first routed
# tops a tap arrived about 0.15 ps later for each micron of trunk ahead of
# it. Every group crosses the same trunk, so the term moves every target
# alike, and it counts again on the wire pads, whose lines grow the same way.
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
# Every register aims at the partitions' registers, or at the target where
# they come earlier, so that the skew across the levels stays small. The
# partitions reach the target by pads ahead of their drops.
set partition_arrival 0.0
dict for {name tap} $taps {
  lassign $tap kind pins target
  if {$kind eq "partition"} {
    set partition_arrival [expr {max($partition_arrival, [expected $name $pins])}]
  }
}
set register_target [expr {max($clock_insertion_target, $partition_arrival + $partition_latency)}]
puts [format "clock: partition registers at %.1f ps, every register aimed at %.1f ps" \
  [expr {$partition_arrival + $partition_latency}] $register_target]
if {$register_target > $clock_insertion_limit} {
  puts [format "clock: registers aimed %.1f ps past the ceiling of %.1f ps" [expr {$register_target - $clock_insertion_limit}] $clock_insertion_limit]
}
dict for {name tap} $taps {
  lassign $tap kind pins target
  dict set taps $name [list $kind $pins [dict get [list partition [expr {$register_target - $partition_latency}] \
    band $register_target control $register_target files [expr {$register_target - $sram_clock_lead}]] $kind]]
}

# WIRE PADS
# A band group's leaf tree and buffer pads slow down more from the fast
# corner to the slow one than the partition's tree, whose long wires do
# not. Each group therefore takes part of its padding as out-and-back lines
# of trunk repeaters, in the share that keeps its mean arrival with the
# partitions' at the fast corner as well as at the slow one.
proc add_wire_pads {name stage} {
  set first [$::block findInst $name]
  set input [$first findITerm A]
  set net [$input getNet]
  $input disconnect
  if {$stage == 1} {
    lassign [[driver_of $net] getLocation] x y
    set ::pad_origin($name) [microns $x]
  }
  set x $::pad_origin($name)
  set stage_x [expr {$stage % 2 ? $x + $::clock_pad_length : $x}]
  $input connect [add_buffer ${name}_wire_$stage $::clock_trunk_cell $net $stage_x [expr {$::trunk_y + $::clock_pad_row}]]
}

# A line that comes out longer than the group's whole padding is taken
# out again, and buffer pads make up the rest.
proc remove_wire_pad {name stage} {
  set line [$::block findInst ${name}_wire_$stage]
  set input_net [[$line findITerm A] getNet]
  set output_net [[$line findITerm Y] getNet]
  set input [[$::block findInst $name] findITerm A]
  $input disconnect
  odb::dbInst_destroy $line
  odb::dbNet_destroy $output_net
  $input connect $input_net
  set ::clock_buffers [lsearch -all -inline -not -exact $::clock_buffers ${name}_wire_$stage]
}

# Lines go in one at a time, each measured, while the wire's share of the
# padding still has room for a whole line.
set partition_ratio [expr {$partition_latency_fast / $partition_latency}]
dict for {name tap} $taps {
  lassign $tap kind pins target
  if {$kind ni {band control}} continue
  set mean [lindex [arrivals $pins] 0]
  set tree [expr {$mean - [get_property [get_pins $name/A] arrival_max_rise]}]
  set pad [expr {$target - [expected $name $pins]}]
  if {$pad <= 0} continue
  set fast [expr {$partition_ratio * ($tree + $pad)}]
  set wire [expr {min(max(($fast - $clock_tree_ratio * $tree - $clock_pad_ratio * $pad) / ($clock_wire_ratio - $clock_pad_ratio), 0.0), $pad)}]
  set line_delay $clock_wire_pad_estimate
  set lines 0
  set left $pad
  while {$wire >= $line_delay} {
    set before [expected $name $pins]
    incr lines
    add_wire_pads $name $lines
    dict set trunk_lengths $name [expr {[dict get $trunk_lengths $name] + $clock_pad_length}]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set line_delay [expr {[expected $name $pins] - $before}]
    if {$line_delay > $left} {
      puts [format "clock: %s line %d of %.1f ps passes the padding left, %.1f ps, and is taken out" $name $lines $line_delay $left]
      remove_wire_pad $name $lines
      dict set trunk_lengths $name [expr {[dict get $trunk_lengths $name] - $clock_pad_length}]
      incr lines -1
      estimate_parasitics -placement
      break
    }
    set wire [expr {$wire - $line_delay}]
    set left [expr {$left - $line_delay}]
  }
  puts [format "clock: %-18s tree %6.1f pad %6.1f, %d wire lines of %.1f ps" $name $tree $pad $lines $line_delay]
}

set pad_delay $clock_pad_estimate
set trim_delay $clock_trim_estimate
pad_taps [dict keys $taps]

# REGISTER FILES
# The tree builder would put the register files on a tree of their own.
# They hang on the band's tree instead, sharing all but its last levels
# with the registers around them. Each pair of facing macros gets a small
# buffer beside a branch and a driver at its four clock pins. The branch
# is the latest within reach that leaves time for the two, and padding
# makes up the rest. The branch sees one short wire and one small input,
# so its registers keep their arrival.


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
      if {$reach > 2 * $::sram_branch_reach} {
        puts [format "clock: no branch within %.0f um of (%.1f, %.1f) is early enough, so a line runs from %s" \
          [expr {2 * $::sram_branch_reach}] $x $y [lindex $best 0]]
      }
      return $best
    }
  }
  error "no branch of the band's tree arrives before $latest ps"
}

# Every register file belongs to the writer, so all hang on the middle tree.
set file_groups {}
foreach region {middle} {
  set members {}
  foreach iterm $sram_pins {
    lassign [pin_center $iterm] pin_x pin_y
    lappend members [list $pin_x $pin_y $iterm]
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
  # The link-table macros by the end partitions lie far from any early net of
  # the middle tree, so the trunk's nodes are branches too.
  set branches [tree_branches $region]
  foreach node_net $node_nets {
    set driver [driver_of $node_net]
    lassign [$driver getLocation] x y
    lappend branches [list [$node_net getName] [$driver getName] [microns $x] [microns $y]]
  }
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
    set delay [expr {[lindex [arrivals [pin_names $pins]] 0] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set growth [expr {$clock_trunk_growth * [dict get $trunk_lengths $name]}]
    if {[catch {pick_branch $branches $x $y [expr {$target - $growth - $delay}]} branch]} {
      puts [format "clock: %s stays %.1f ps late: %s" $name [expr {$mean - $target}] $branch]
      continue
    }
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
