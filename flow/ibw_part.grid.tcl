add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the pins that
# the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513

# CHANNEL STRAPS
# A row in a channel between two macros is 9 um long between the halos and
# meets one strap of each net at the core pitch, so a clock buffer at its
# end hung on up to 4 um of M1 and M2 rail. A pair at each end of every
# such channel feeds its rows from both sides, with 16 of the channel's
# 270 M5 tracks. They are drawn when the clock stage builds the grid again
# on the placed cells (grid_stage placed).
if {[info exists grid_stage] && $grid_stage eq "placed"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [ord::dbu_to_microns [$core xMin]]
  set core_right [ord::dbu_to_microns [$core xMax]]
  set obstacles [list [list $core_left $core_left 0 1e9] [list $core_right $core_right 0 1e9]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [lmap value [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] { ord::dbu_to_microns $value }]
  }
  set pair_width [expr {2 * $m5_strap_width + 0.072}]
  set channel_straps {}
  foreach west $obstacles {
    lassign $west west_left west_right west_bottom west_top
    set east_left {}
    foreach east $obstacles {
      lassign $east left right bottom top
      if {$left > $west_right && $bottom < $west_top && $west_bottom < $top && ($east_left eq "" || $left < $east_left)} {
        set east_left $left
      }
    }
    if {$east_left eq ""} continue
    set rows [expr {$east_left - $west_right - 2 * $macro_halo}]
    if {$rows < 2.0 || $rows > $channel_max_rows} continue
    foreach x [list [expr {$west_right + $macro_halo + 0.2}] [expr {$east_left - $macro_halo - 0.2 - $pair_width}]] {
      set x [expr {round($x / 0.048) * 0.048}]   ;# on an M5 track
      if {$x ni $channel_straps} {
        lappend channel_straps $x
        add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch [expr {$core_right - $core_left}] \
          -offset [expr {$x - $core_left}] -number_of_straps 1
      }
    }
  }
  puts "channel straps: [llength $channel_straps] pairs"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# REGISTER FILES
# A gather register file is 8.36 um wide, so the core's M5 pitch crosses its
# M4 supply bars only once or twice, and its current crowds into those vias.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_64x64} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid register_files -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $register_file_m5_strap_pitch -offset 0.3
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

# MACROS
# The macros' supply pins are M4 bars, joined to the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
