set flow_dir [file dirname [info script]]
set ::env(LIBRARY_CORNER) typical
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set design $::env(DESIGN)
set out $::env(STAGE_OUT)
file mkdir $out

read_db $::env(GRID_DB)
read_constraints $::env(SDC) func
source $platform/setRC.tcl
estimate_parasitics -placement

# RESISTANCE ABOVE M7
# The kit gives M8 and M9 none. Sign-off takes 0.01 per um of minimum width
# for both, which is above the extraction rules' figures, so the same value
# is used here.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ACTIVITY
# Pin activities of the workload run, written by the sign-off activity step
# for this netlist in transitions per second. Its two setters are given here
# in terms of set_power_activity, per period of clk.
namespace eval ::so {}
set clock_period_s 0.64e-9
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * $::clock_period_s}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -activity [expr {$density * $::clock_period_s}] -duty $duty
}
source $::env(ACTIVITY)

# POWER
with_output_to_variable report { report_power }
set sink [open $out/power.rpt w]
puts $sink $report
close $sink
set cell_watts ""
foreach line [split $report "\n"] {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> cell_watts]} break
}
if {$cell_watts eq ""} { error "no total in report_power" }

# MACRO POWER
# The memories' Liberty carries clock energy only, so each gets its estimate
# at one access per cycle on top. A hardened block takes the power of its
# own run in place of its view's.
set extra_watts {fakeram_256x128 0.008 fakeram_256x64 0.005 fakeregfile_64x64 0.004 fakeregfile_128x64 0.004}
set block_master [expr {[info exists ::env(BLOCK_MASTER)] ? $::env(BLOCK_MASTER) : ""}]
if {$block_master ne ""} {
  dict set extra_watts $block_master $::env(BLOCK_POWER_W)
}
set extra_total 0.0
dict for {master extra} $extra_watts {
  set macros [get_cells -filter "ref_name == $master" *]
  if {![llength $macros]} continue
  with_output_to_variable report { report_power -instances $macros }
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage watts name]} continue
    if {![string is double -strict $watts]} continue
    set added [expr {$master eq $block_master ? $extra - $watts : $extra}]
    set_pdnsim_inst_power -inst $name -power [expr {$watts + $added}]
    set extra_total [expr {$extra_total + $added}]
  }
}
set total [expr {$cell_watts + $extra_total}]
set summary [open $out/power.txt w]
puts $summary [format "report_power_mw %.3f" [expr {1000 * $cell_watts}]]
puts $summary [format "macro_estimate_mw %.3f" [expr {1000 * $extra_total}]]
puts $summary [format "total_mw %.3f" [expr {1000 * $total}]]
close $summary
puts [format "power: %.1f mW from report_power, %.1f mW of macro estimates" [expr {1000 * $cell_watts}] [expr {1000 * $extra_total}]]

# DROP
# The top is fed at the bump pads' source points. A partition is fed over
# its M6 pins, which are the top layer of its grid.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set result [open $out/drop.txt w]
foreach net {VDD VSS} {
  if {[info exists ::env(SOURCES_$net)]} {
    set sources [list -vsrc $::env(SOURCES_$net)]
  } else {
    set sources [list -source_type FULL]
  }
  with_output_to_variable said {
    analyze_power_grid -net $net {*}$sources -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
  }
  puts $said
  set worst ""
  foreach line [split $said "\n"] {
    if {[regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+)\s*V} $line -> worst]} break
  }
  if {$worst eq ""} { error "no worst-case drop reported for $net" }
  puts $result [format "%s drop_mv %.3f drop_pct %.3f" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}]]
}
close $result
