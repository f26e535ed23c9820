set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/$::env(DESIGN).settings.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(FLOORPLAN_DB)
read_constraints $::env(SDC) func
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
if {[info exists ::env(PLACE_HOOK)] && $::env(PLACE_HOOK) ne ""} {
  source $::env(PLACE_HOOK)
}

# SCAN CHAINS
global_placement -density $place_density -pad_left 1 -pad_right 1
source $flow_dir/scan_stitch.tcl

# PORT BUFFERS
# Only ports whose nets reach a cell get one. A top port that runs straight
# to a partition pin meets the partition's own buffer there.
set block [ord::get_db_block]
set direct {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set cells 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      incr cells
    }
  }
  if {$cells == 0} {
    lappend direct [$net getName]
  }
}
foreach name $direct {
  set_dont_touch [get_nets $name]
}
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
foreach name $direct {
  unset_dont_touch [get_nets $name]
}

# buffer_ports passes by inputs under case analysis, so the ports that the
# settings name (the scan inputs) get their buffer here. The repairs after
# placement removed such a buffer as free area, so it is held.
if {[info exists case_port_buffers]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![matches_any [$bterm getName] $case_port_buffers] || [$net getName] in $direct} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer]
  }
}
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $out/global.odb

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
repair_timing -setup -repair_tns 100
global_connect
detailed_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/wns.txt
report_wns -digits 1 >> $out/wns.txt
report_tns -digits 1 >> $out/wns.txt
report_checks -path_delay max -group_path_count 1000 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
report_design_area > $out/area.txt

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v

# CHECKS
check_level $out
