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

# NET NAMES
# A net that keeps a port's name but no longer reaches the port, as behind
# a restored output buffer, is renamed. A netlist writer would otherwise take
# it for the port and tie the buffer's input to its own output.
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set name net_[regsub -all {[][]} [$bterm getName] _]
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  $net rename $name
  incr renamed
}
puts "net names: $renamed nets that carried a port's name renamed"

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
