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
  dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_db $::env(CTS_DB)

# The fast corner's XOR cells lack a timing group, which the timer tells
# once, as it first builds its graph. That is done here, so that the
# constraints read clean.
with_output_to_variable graph { report_worst_slack -max }
set ::clock_tree_built 1
read_constraints $::env(SDC) func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_layer-$max_layer
set_dont_use $dont_use_cells
foreach hook {PLACE_HOOK STAGE_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# GLOBAL ROUTE
# Overflow stops the stage: detailed routing is not worth starting then.
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports $out global

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports $out repaired
check_placement -verbose -report_file_name $out/placement.rpt
write_db $out/global.odb

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $out/drc.rpt -verbose 1
write_db $out/detailed.odb

# REPAIR ON EXTRACTED WIRES
# A router that can repair its own result defines repair_routed in the
# stage hook.
if {[llength [info procs repair_routed]]} {
  repair_routed $out
}
write_db $out/route.odb
write_def $out/route.def

# A routed database with violations is kept for a look, but ends the stage.
set violations 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "router violations: $violations"
if {$violations} {
  error "$violations router violations (see $out/drc.rpt)"
}
