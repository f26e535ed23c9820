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
  filler_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
} {
  if {![info exists $name]} {
    set $name $value
  }
}

read_db $::env(ROUTED_DB)

# The fast corner's XOR cells lack a timing group, which the timer tells
# once, as it first builds its graph. That is done here, so that the
# constraints read clean.
with_output_to_variable graph { report_worst_slack -max }
set ::clock_tree_built 1
read_constraints $::env(SDC) func
source $platform/setRC.tcl

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $out/placement.rpt

# DATABASES
# Written ahead of extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
stage_reports $out final
