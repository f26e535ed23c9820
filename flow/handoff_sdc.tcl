set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
set design $::env(DESIGN)
set mode $::env(MODE)
file mkdir $out

read_db $::env(FINAL_DB)

# CONSTRAINTS
# Written as the routed level is timed, with the clocks propagated and the
# port budgets taken from a register at the mean clock arrival.
set ::clock_tree_built 1
read_constraints $::env(SDC) $mode
write_sdc $out/${design}_$mode.sdc
