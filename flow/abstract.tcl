set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
set design $::env(DESIGN)
file mkdir $out

read_db $::env(FINAL_DB)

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

# The fast corner's XOR cells lack a timing group, which the timer tells
# once, as it first builds its graph, so that is done ahead of the
# constraints.
with_output_to_variable graph { report_worst_slack -max }
set ::clock_tree_built 1
read_constraints $view_sdc func
source $platform/setRC.tcl
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
