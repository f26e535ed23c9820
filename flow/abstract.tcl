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

# REGISTER CLOCK
# The view gives only the earliest and latest clock tree paths. The top
# matches its own registers to the mean arrival at the partition's
# registers, so that mean is written beside each view.
set times {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_register_clock"] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match fake* $cell] || [string match ICG* $cell]} continue
  lappend times [get_property $pin arrival_max_rise]
}
if {![llength $times]} {
  error "no register clock pin has an arrival"
}
set sum 0.0
foreach time $times {
  set sum [expr {$sum + $time}]
}
set stream [open $out/${design}_${corner}.clock w]
puts $stream [format "register_mean_ps %.1f" [expr {$sum / [llength $times]}]]
puts $stream "registers [llength $times]"
close $stream

# VIEWS
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
