set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/ibw_part.settings.tcl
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
# Scan flops are in by now, so the core is sized on the cells that placement gets.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
proc natural_order {insts} {
  set pairs [lmap inst $insts { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }]
}
proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Banks in macro order: the data macros of bank b, then its check macro.
set data_macros [natural_order [macros_of fakeram_256x128]]
set check_macros [natural_order [macros_of fakeram_256x64]]
set gather_macros [natural_order [macros_of fakeregfile_64x64]]
set banks [expr {max([llength $check_macros], 1)}]
set data_per_bank [expr {[llength $data_macros] / $banks}]
set bank_sequence {}
for {set bank 0} {$bank < $banks} {incr bank} {
  lappend bank_sequence {*}[lrange $data_macros [expr {$bank * $data_per_bank}] [expr {($bank + 1) * $data_per_bank - 1}]]
  if {$bank < [llength $check_macros]} {
    lappend bank_sequence [lindex $check_macros $bank]
  }
}
set columns [expr {([llength $bank_sequence] + 1) / 2}]
lassign [size_of [lindex $bank_sequence 0]] bank_width bank_height
set pairs [expr {($columns + 1) / 2}]
set bank_row_width [expr {$columns * $bank_width + $pairs * $bank_channel + ($pairs - 1) * $bank_back_gap}]

# Width holds the bank rows and the west column; height follows from the area.
set core_width [expr {max(sqrt($core_area), $bank_row_width + 2 * $macro_halo + $west_column_min)}]
set core_height [expr {$core_area / $core_width}]
set needed_height [expr {$write_strip + 2 * $bank_height + $bank_row_gap + $read_strip}]
set core_height [expr {max($core_height, $needed_height)}]
set die_width [expr {ceil(($core_width + 2 * $core_margin) / $width_step) * $width_step}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
puts [format "size: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um" $cell_area $macro_area $die_width $die_height]

# FLOORPLAN
set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core
source $platform/openRoad/make_tracks.tcl
set core_box [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core_box xMin]]
set core_bottom [ord::dbu_to_microns [$core_box yMin]]
set core_right [ord::dbu_to_microns [$core_box xMax]]
set core_top [ord::dbu_to_microns [$core_box yMax]]

# BANK MACROS
# Two rows in the north-east corner, the first half of the banks in the north
# row. Even columns are mirrored so that each pair's pins face their channel.
set north_top [expr {$core_top - $write_strip}]
set south_bottom [expr {$north_top - 2 * $bank_height - $bank_row_gap}]
set row_left [expr {$core_right - $macro_halo - $bank_row_width}]
set index 0
foreach inst $bank_sequence {
  set row [expr {$index < $columns ? "north" : "south"}]
  set column [expr {$index % $columns}]
  set pair [expr {$column / 2}]
  set x [expr {$row_left + $pair * (2 * $bank_width + $bank_channel + $bank_back_gap) + ($column % 2) * ($bank_width + $bank_channel)}]
  lassign [size_of $inst] width height
  set y [expr {$row eq "north" ? $north_top - $height : $south_bottom}]
  set orientation [expr {$column % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr index
}

# GATHER MACROS
# Two facing stacks in the middle of the west column, between the realigner
# at the south edge and the drain at the north edge.
set stack_size [expr {([llength $gather_macros] + 1) / 2}]
if {$stack_size > 0} {
  lassign [size_of [lindex $gather_macros 0]] gather_width gather_height
  set stack_height [expr {$stack_size * $gather_height + ($stack_size - 1) * 2 * $macro_halo}]
  set column_centre [expr {($core_left + $row_left - $macro_halo) / 2}]
  set stack_left [expr {$column_centre - $gather_width - $gather_channel / 2}]
  set stack_bottom [expr {($core_bottom + $core_top - $stack_height) / 2}]
  set index 0
  foreach inst $gather_macros {
    set side [expr {$index / $stack_size}]
    set level [expr {$index % $stack_size}]
    set x [expr {$stack_left + $side * ($gather_width + $gather_channel)}]
    set y [expr {$stack_bottom + $level * ($gather_height + 2 * $macro_halo)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$side ? "R0" : "MY"}]
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# PINS
# South edge: MAC words, header copy and egress port, west to east. North
# edge: the crossbar buses are packed on both sides of the clock pin, with
# the scheduler records west of them, so that each partition's legs to the
# crossbar in the middle of the band stay short. The link ports sit at the
# east end, above the read path's output register that they feed, and
# under the top's link macros. Control, scan, register and BIST ports take
# the rest of the edge.
set south [ports_in_order {mac_* hdr_* egr_*}]
spread_pins $south south [expr {$core_left + $pin_edge_margin}] [expr {$core_right - $pin_edge_margin}] $pin_layer $pin_min_pitch $pin_length
set centre [expr {$die_width / 2}]
set crossbar_out [ports_in_order {sch_* xbo_*}]
set crossbar_in [ports_in_order {xbi_*}]
set link [ports_in_order {lnk_*}]
set control [ports_in_order {scan_in* test_mode scan_en enable rst_n}]
set status [ports_in_order {reg_* bist_* scan_out*}]
set out_from [expr {$centre - $clock_gap - ([llength $crossbar_out] - 1) * $pin_min_pitch}]
set in_to [expr {$centre + $clock_gap + ([llength $crossbar_in] - 1) * $pin_min_pitch}]
set link_from [expr {$core_right - $pin_edge_margin - ([llength $link] - 1) * $status_pin_pitch}]
spread_pins $control north [expr {$core_left + $pin_edge_margin}] [expr {$out_from - $clock_gap}] $pin_layer $pin_min_pitch $pin_length
spread_pins $crossbar_out north $out_from [expr {$centre - $clock_gap}] $pin_layer $pin_min_pitch $pin_length
spread_pins [list clk] north $centre $centre $pin_layer $pin_min_pitch $pin_length
spread_pins $crossbar_in north [expr {$centre + $clock_gap}] $in_to $pin_layer $pin_min_pitch $pin_length
spread_pins $status north [expr {$in_to + $clock_gap}] [expr {$link_from - $clock_gap}] $pin_layer $pin_min_pitch $pin_length
spread_pins $link north $link_from [expr {$core_right - $pin_edge_margin}] $pin_layer $pin_min_pitch $pin_length
check_all_pins_placed

# RESET REGISTERS
# Each unit registers rst_n once. These registers sit at the rst_n pin, so
# that the wide trees behind them, not the input budget, take the distance
# to the units.
set reset_net [[$block findBTerm rst_n] getNet]
set reset_registers {}
foreach iterm [$reset_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} {
    lappend reset_registers [$iterm getInst]
  }
}
set reset_pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set reset_x [ord::dbu_to_microns [[$reset_pin getBBox] xMin]]
set region [odb::dbRegion_create $block reset_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu [expr {$reset_x - $reset_region_size / 2}]] [ord::microns_to_dbu [expr {$core_top - $reset_region_size}]] \
  [ord::microns_to_dbu [expr {$reset_x + $reset_region_size / 2}]] [ord::microns_to_dbu $core_top]
set group [odb::dbGroup_create $region reset_registers]
foreach inst $reset_registers {
  $group addInst $inst
}
puts "reset registers: [llength $reset_registers] at the rst_n pin"

# REGISTER BLOCK
# The register block and the BIST status registers sit under their own
# pins. Counter pulses from the units reach them in a full cycle, where the
# register bus has only its share of one.
set status_left [expr {$in_to + $clock_gap}]
set status_right [expr {$link_from - $clock_gap}]
set region [odb::dbRegion_create $block register_block]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [ord::microns_to_dbu $status_left] [ord::microns_to_dbu [expr {$core_top - $status_region_depth}]] \
  [ord::microns_to_dbu $status_right] [ord::microns_to_dbu $core_top]
set group [odb::dbGroup_create $region register_block]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_regs.* $name] || [string match bist_* $name]} {
    $group addInst $inst
    incr members
  }
}
puts "register block: $members cells under the status pins"

# TAPS
# The halo cuts the rows around each macro, which keeps cells off its pins.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# GRID
source $flow_dir/ibw_part.grid.tcl

write_db $out/floorplan.odb
write_def $out/floorplan.def
