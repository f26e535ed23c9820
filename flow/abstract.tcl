set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
set design $::env(DESIGN)
file mkdir $out

read_db $::env(PLACED_DB)

# CONSTRAINTS
# The views are read beside the top's own port drivers, so the level's
# driving cells are left out. Kept in, they add the driver's delay to every
# arc and hide hold at the top.
set source [open $::env(SDC)]
set text [read $source]
close $source
set view_sdc $out/$design.view.sdc
set sink [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink
read_constraints $view_sdc func
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
# The placed level stands in for the routed one until that exists, so the
# top's timing across the boundary is an estimate.
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
