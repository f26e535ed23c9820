set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set design $::env(DESIGN)
set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(PLACED_DB)
source $flow_dir/$design.settings.tcl

# TRIAL MESH
# Pairs of a grid variable and its value, such as "m9_strap_width 4.0",
# replace the level's settings for this build only.
if {[info exists ::env(GRID_SETTINGS)]} {
  foreach {name value} $::env(GRID_SETTINGS) {
    puts "grid setting: $name $value (was [expr {[info exists $name] ? [set $name] : "unset"}])"
    set $name $value
  }
}

# PARTITIONS
# The top's grid script connects the partitions through their master.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![string match fake* [$master getName]]} {
    set part_master $master
  }
}

# GRID
# A trial may name a copy of the level's grid script.
set grid_script [expr {[info exists ::env(GRID_SCRIPT)] ? $::env(GRID_SCRIPT) : "$flow_dir/$design.grid.tcl"}]
pdngen -ripup
pdngen -reset
source $grid_script
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/grid.odb
write_def $out/grid.def
