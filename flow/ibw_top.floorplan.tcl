set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/ibw_top.settings.tcl
source $flow_dir/pins.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# NETLIST
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
source $flow_dir/scan_swap.tcl
read_constraints $::env(SDC) func
source $platform/setRC.tcl

# SIZE
# Partitions are the hardened blocks, west to east by instance name. The
# other macros are the band's register files.
set block [ord::get_db_block]
set partitions {}
set free_lists {}
set links {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch -glob [$master getName] {
    fakeregfile_64x64 { lappend free_lists [list [$inst getName] $inst] }
    fakeregfile_128x64 { lappend links [list [$inst getName] $inst] }
    fake* { error "unexpected macro [$inst getName] in the top" }
    default { lappend partitions [list [$inst getName] $inst] }
  }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] { lindex $pair 1 }]
set free_lists [lmap pair [lsort -dictionary -index 0 $free_lists] { lindex $pair 1 }]
set links [lmap pair [lsort -dictionary -index 0 $links] { lindex $pair 1 }]
set part_master [[lindex $partitions 0] getMaster]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set count [llength $partitions]

set core_width [expr {$count * $part_width + ($count - 1) * $partition_channel + 2 * $partition_side_gap}]
set core_height [expr {$south_strip_height + $part_height + $band_height}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $width_step) * $width_step}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
puts [format "size: %d partitions of %.3f x %.3f um, die %.3f x %.3f um" $count $part_width $part_height $die_width $die_height]

# FLOORPLAN
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top [ord::dbu_to_microns [$core_box yMax]]

# PARTITIONS
# A row just above the strip of port buffers on the core's south edge, so
# that each south pin of a partition sits straight above the top's own port.
set part_bottom [expr {$core_bottom + $south_strip_height}]
set index 0
foreach inst $partitions {
  set x [expr {$core_left + $partition_side_gap + $index * ($part_width + $partition_channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $part_bottom] -orientation R0 -exact
  incr index
}
set band_bottom [expr {$part_bottom + $part_height}]

# BAND MACROS
# The two link macros of partition p sit near the top of the band above the
# east half of p, where its link pins are, both with their pins to the
# west. The free lists talk only to the scheduler and the pointer returns,
# so they sit in the middle of the band beside the scheduler, in facing
# pairs with their backs together.

# A macro with its pins to the west has its origin just east of an M5
# track. Where the track fell just inside, the router broke the M4 spacing
# to the macro's supply bars at every pin of the 128x64 macro.
set tech [ord::get_db_tech]
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_tracks [lrange [$m5_grid getGridX] 0 1]
set m5_offset [ord::dbu_to_microns [lindex $m5_tracks 0]]
set m5_pitch [ord::dbu_to_microns [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]]
proc place_facing_row {macros x y channel halo {orientations {MY R0}}} {
  set slot 0
  foreach macro $macros {
    set master [$macro getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set orientation [lindex $orientations [expr {$slot % 2}]]
    if {$orientation eq "R0"} {
      set x [expr {$::m5_offset + ceil(($x - $::m5_offset) / $::m5_pitch) * $::m5_pitch + $::macro_track_offset}]
    }
    place_macro -macro_name [$macro getName] -location [list $x [expr {$y - $height}]] -orientation $orientation
    set x [expr {$x + $width + ($slot % 2 ? 2 * $halo : $channel)}]
    incr slot
  }
}
set macros_per_partition [expr {[llength $links] / max($count, 1)}]
set band_macro_top [expr {$core_top - $band_macro_gap}]
set index 0
foreach inst $partitions {
  set part_left [expr {$core_left + $partition_side_gap + $index * ($part_width + $partition_channel)}]
  set group [lrange $links [expr {$index * $macros_per_partition}] [expr {($index + 1) * $macros_per_partition - 1}]]
  place_facing_row $group [expr {$part_left + 0.6 * $part_width}] $band_macro_top $band_macro_channel $macro_halo {R0 R0}
  incr index
}
if {[llength $free_lists]} {
  set list_width [ord::dbu_to_microns [[[lindex $free_lists 0] getMaster] getWidth]]
  set pairs [expr {([llength $free_lists] + 1) / 2}]
  set row_width [expr {[llength $free_lists] * $list_width + $pairs * $band_macro_channel + ($pairs - 1) * 2 * $macro_halo}]
  place_facing_row $free_lists [expr {($core_left + $core_right - $row_width) / 2}] $band_macro_top $band_macro_channel $macro_halo
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SOUTH PINS
# Each south port of the top is placed straight below the partition pin
# that its net reaches, on the partition's pin layer.
set south_names {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ni $partitions} continue
    set box [$iterm getBBox]
    set part_pin_y [ord::dbu_to_microns [$box yMin]]
    if {$part_pin_y > $part_bottom + 1.0} continue
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [$bterm getName] -layer $south_layer -location [list $x [expr {$pin_length / 2}]] \
      -pin_size [list [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $south_layer] getWidth]] $pin_length]
    lappend south_names [$bterm getName]
    break
  }
}
puts "south pins: [llength $south_names] placed below partition pins"

# SIDE PINS
# West edge of the band: scan, test, resets and clocks, then the AXI4-Lite
# slave. East edge of the band: descriptors and pointer returns by group,
# group 0 southmost.
set band_from [expr {$band_bottom + $pin_edge_margin}]
set band_to [expr {$core_top - $pin_edge_margin}]
set west [ports_in_order {scan_in* scan_out* test_mode scan_en rst_n clk ctl_clk ctl_rst_n axi_*}]
spread_pins $west west $band_from $band_to $side_layer $side_min_pitch $pin_length
set east_prefixes {}
for {set group 0} {$group < $count} {incr group} {
  lappend east_prefixes desc${group}_* fptr${group}_*
}
set east [ports_in_order $east_prefixes]
spread_pins $east east $band_from $band_to $side_layer $side_min_pitch $pin_length
check_all_pins_placed

# PORT BUFFERS
# A port whose net runs straight to a partition pin gets a buffer of its own
# beside it: a south port in the strip below the partitions, a scan port of
# the partitions' chains at the west edge. The partition pin moves to a new
# net, so the port keeps its net. Every net at a port buffer is held, so
# that placement buffers the port no second time, and the south buffers are
# held whole, so that no repair takes logic out of the strip.
set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set south_buffers {}
set west_region [odb::dbRegion_create $block west_port_buffers]
$west_region setRegionType INCLUSIVE
odb::dbBox_create $west_region [$core_box xMin] [ord::microns_to_dbu $band_bottom] \
  [ord::microns_to_dbu [expr {$core_left + $west_buffer_depth}]] [$core_box yMax]
set west_group [odb::dbGroup_create $west_region west_port_buffers]
set port_buffers {south 0 west 0}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pins [$net getITerms]
  set direct [llength $pins]
  foreach iterm $pins {
    if {[$iterm getInst] ni $partitions} {
      set direct 0
    }
  }
  if {!$direct} continue

  set name port_buffer_[regsub -all {[][]} [$bterm getName] _]
  set inst [odb::dbInst_create $block $buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  $net setDoNotTouch 1

  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] < [ord::microns_to_dbu $part_bottom]} {
    set side south
    lappend south_buffers [list $x $inst]
    $inner setDoNotTouch 1
    $inst setDoNotTouch 1
  } else {
    set side west
    $west_group addInst $inst
    $inst setLocation [ord::microns_to_dbu [expr {$core_left + 1.0}]] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  dict incr port_buffers $side
}
puts "port buffers: [dict get $port_buffers south] south, [dict get $port_buffers west] west"

# EAST PIN REGISTERS
# The descriptor output registers and the first register of each pointer
# return sit at the east edge, beside their ports. Descriptors then spend
# their cycle on the wire from the pending tables to this strip, and a
# return waits three cycles before the map takes it, so the stages behind
# it carry it across the band.
set region [odb::dbRegion_create $block east_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu [expr {$core_right - $east_register_depth}]] \
  [ord::microns_to_dbu $band_bottom] [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $core_top]
set group [odb::dbGroup_create $region east_registers]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $east_registers {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
puts "east registers: $members at the east edge"

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SOUTH PORT BUFFER ROWS
# The south port buffers are placed here, west to east, each in the row of
# the strip where it lands nearest its port, clear of the taps. They stay
# fixed, since global placement pulled the band's logic out of shape when
# it also spread these 8,500 cells.
set strip_top [ord::microns_to_dbu $part_bottom]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $strip_top && [$box yMax] <= $strip_top} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set strip_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= $strip_top} continue
  set spans [expr {[dict exists $taken $row_y] ? [lsort -integer -index 0 [dict get $taken $row_y]] : {}}]
  lappend strip_rows [list $row $row_x $row_y [[$row getSite] getWidth] $spans $row_x]
}
set buffer_width [$buffer_master getWidth]
foreach pair [lsort -integer -index 0 $south_buffers] {
  lassign $pair x inst
  set target [expr {$x - $buffer_width / 2}]
  set best {}
  set index 0
  foreach entry $strip_rows {
    lassign $entry row row_x row_y site_width spans next
    set spot [expr {max($next, $row_x + (($target - $row_x) / $site_width) * $site_width)}]
    foreach span $spans {
      lassign $span low high
      if {$spot < $high && $spot + $buffer_width > $low} {
        set spot [expr {$row_x + (($high - $row_x + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {![llength $best] || abs($spot - $target) < abs([lindex $best 1] - $target)} {
      set best [list $index $spot]
    }
    incr index
  }
  lassign $best index spot
  lassign [lindex $strip_rows $index] row row_x row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $spot $row_y
  $inst setPlacementStatus FIRM
  lset strip_rows $index 5 [expr {$spot + $buffer_width}]
}

# PIN ESCAPE STRIP
# Global placement leaves the band's lowest rows empty. The partitions'
# crossbar pins come up there at four or five a micron, and their vias
# and first bends need the strip's tracks. The blockage is soft, so that
# the taps stand and repairs can still place a buffer there.
set escape [odb::dbBlockage_create $block [$core_box xMin] [ord::microns_to_dbu $band_bottom] [$core_box xMax] \
  [ord::microns_to_dbu [expr {$band_bottom + $pin_escape_height}]]]
$escape setSoft

# Above each partition's crossbar pins the strip is closed to cells, row by
# row between the taps, which a blockage must not cover. Left soft there, the
# repairs on global routes filled it with buffers for the long crossbar legs
# (7,000 cells in the strip against 3,300 in a run that routed), and the
# router lost the pins' access.
set strip_low [ord::microns_to_dbu $band_bottom]
set strip_high [ord::microns_to_dbu [expr {$band_bottom + $pin_escape_height}]]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $strip_low || [$box yMin] >= $strip_high} continue
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set closed 0
foreach inst $partitions {
  set low 1e9
  set high -1e9
  foreach iterm [$inst getITerms] {
    if {![string match {xb[io]_*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  set low [expr {$low - [ord::microns_to_dbu $pin_escape_margin]}]
  set high [expr {$high + [ord::microns_to_dbu $pin_escape_margin]}]
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    if {$y < $strip_low || $y >= $strip_high} continue
    set top [expr {$y + [[$row getSite] getHeight]}]
    set start $low
    set taps [lsort -integer -index 0 [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}]]
    foreach tap [concat $taps [list [list $high $high]]] {
      lassign $tap tap_low tap_high
      if {$tap_high <= $start} continue
      set end [expr {min($tap_low, $high)}]
      if {$end > $start} {
        odb::dbBlockage_create $block $start $y $end $top
        incr closed
      }
      set start $tap_high
      if {$start >= $high} break
    }
  }
}
puts "pin escape: $closed blockages above the crossbar pins"

# GRID
source $flow_dir/ibw_top.grid.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
