set flow_dir [file dirname [info script]]
set design $::env(DESIGN)
source $flow_dir/corners.tcl
source $flow_dir/$design.settings.tcl
source $flow_dir/checks.tcl
source $flow_dir/reports.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# DEFAULTS
foreach {name value} {
  clock_wire_layer M5
  hold_margin 5
  input_hold_margins {}
  grid_after_placement 0
  held_port_buffers {}
  cts_options {}
  dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_db $::env(PLACED_DB)
read_constraints $::env(SDC) func
source $platform/setRC.tcl
# The platform prices clock wires at 51 ohm/um, which makes the tree deep;
# the clock is routed on M5 and above, at 19.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use_cells
foreach hook {PLACE_HOOK STAGE_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# GRID
# A level may build its grid again on the placed cells, for straps that
# the floorplan leaves out.
if {$grid_after_placement} {
  pdngen -ripup
  set grid_stage placed
  source $flow_dir/$design.grid.tcl
}

# CLOCK TREE
source $flow_dir/$design.clock.tcl
global_connect
detailed_placement

# TIMING ON THE TREE
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC) func
estimate_parasitics -placement
stage_reports $out tree

# SETUP
repair_design
repair_timing -setup -repair_tns 100
global_connect
detailed_placement

# HOLD
# A level may give some inputs a margin of their own, each in the mode that
# times them.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
foreach {mode inputs margin} $input_hold_margins {
  repair_input_hold $::env(SDC) $mode $inputs {
    repair_timing -hold -hold_margin $margin
  }
}
global_connect
detailed_placement

# PORT BUFFERS
# The repairs after routing may fold a port buffer into an inverter pair or
# a gate. A level holds the buffers of the ports that its settings name, at
# the size that the repairs above gave them. The others stay free for
# sizing.
set held {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set named 0
  foreach pattern $held_port_buffers {
    if {[string match $pattern [$bterm getName]]} {
      set named 1
    }
  }
  set iterms [$net getITerms]
  if {$named && [llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend held [[[lindex $iterms 0] getInst] getName]
  }
}
if {[llength $held]} {
  set_dont_touch [get_cells $held]
}
puts "port buffers held: [llength $held]"

# REPORTS
estimate_parasitics -placement
stage_reports $out cts
check_placement -verbose -report_file_name $out/placement.rpt
write_db $out/cts.odb
write_def $out/cts.def
