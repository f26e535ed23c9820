set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(PLACED_DB)
set ::MODE func
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The placed partition stands in for the routed one until that exists, so
# the top's timing across the boundary is an estimate.
write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN) $out/$::env(DESIGN).lib
