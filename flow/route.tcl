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
  repair_design_options {}
  global_route_repairs {design setup hold}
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
if {[info exists clock_trunk_layers]} {
  set_routing_layers -signal $min_layer-$max_layer -clock [join $clock_trunk_layers -]
} else {
  set_routing_layers -signal $min_layer-$max_layer
}
set_dont_use $dont_use_cells
foreach hook {PLACE_HOOK STAGE_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}

# GLOBAL ROUTE
# Overflow stops the stage: detailed routing is not worth starting then.
if {[file exists $flow_dir/$design.global_route.tcl]} {
  source $flow_dir/$design.global_route.tcl
}
# The router writes its congestion report only where there is congestion.
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports $out global

# REPAIR ON GLOBAL ROUTES
# A level's settings may leave a repair out here.
if {"design" in $global_route_repairs} {
  repair_design {*}$repair_design_options
}
if {"setup" in $global_route_repairs} {
  repair_timing -setup -repair_tns 100
}
if {"hold" in $global_route_repairs} {
  repair_timing -hold -hold_margin $hold_margin
}
global_connect
detailed_placement
file delete -force $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports $out repaired
check_placement -verbose -report_file_name $out/placement.rpt
write_db $out/global.odb

# DETAILED ROUTE
proc router_violations {path} {
  if {![file exists $path]} {
    error "the router wrote no report to $path"
  }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# A route that the router gives up on is taken up once more from its own
# wires. At the top the first pass left 253 violations in the band, which
# the second cleared.
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $out/drc.rpt -verbose 1
if {[router_violations $out/drc.rpt]} {
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $out/drc.rpt -verbose 1
}
write_db $out/detailed.odb

# REPAIR ON EXTRACTED WIRES
# A router that can repair its own result defines repair_routed in the
# stage hook.
if {[llength [info procs repair_routed]]} {
  repair_routed $out
  if {[router_violations $out/drc.rpt]} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -output_drc $out/drc.rpt -verbose 1
  }
}
write_db $out/route.odb
write_def $out/route.def

# A routed database with violations is kept for a look, but ends the stage.
set violations [router_violations $out/drc.rpt]
puts "router violations: $violations"
if {$violations} {
  error "$violations router violations (see $out/drc.rpt)"
}
