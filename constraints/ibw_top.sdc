if {![info exists ::MODE]} {
  set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$::MODE ni {func shift}} {
  error "ibw_top.sdc: MODE must be func or shift, not $::MODE"
}

# CLOCKS
# ctl_clk is the core clock divided by two outside the block, with its rising
# edges on every second rising edge of clk. Both start at 0, so transfers
# between them are timed as the synchronous paths they are.
set clk_period [expr {$::MODE eq "shift" ? 5000 : 640}]
set ctl_period [expr {$::MODE eq "shift" ? 5000 : 1280}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_period -waveform [list 0 [expr {$ctl_period / 2}]] [get_ports ctl_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so they carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fake*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fake*]

# MODE
set test_value [expr {$::MODE eq "shift" ? 1 : 0}]
# Scan enable is held low in func and high in shift, so each mode times only its own paths.
set_case_analysis $test_value [get_ports scan_en]
# Test mode follows scan enable, which takes the reset bypass and the clock gates' test input with it.
set_case_analysis $test_value [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# South edge
set mac_in [get_ports mac*]
set egr_in [get_ports -filter "direction == input" egr*]
set egr_out [get_ports -filter "direction == output" egr*]
set hdr_out [get_ports hdr*]
set_input_delay {*}$outside -max 290 $mac_in
set_input_delay {*}$outside -min 0 $mac_in
set_input_delay {*}$outside -max 320 $egr_in
set_input_delay {*}$outside -min 0 $egr_in
set_output_delay {*}$outside -max 260 $hdr_out
set_output_delay {*}$outside -min 0 $hdr_out
set_output_delay {*}$outside -max 320 $egr_out
set_output_delay {*}$outside -min 0 $egr_out

# East edge
set desc_out [get_ports desc*]
set fptr_in [get_ports fptr*]
set_output_delay {*}$outside -max 290 $desc_out
set_output_delay {*}$outside -min 0 $desc_out
set_input_delay {*}$outside -max 290 $fptr_in
set_input_delay {*}$outside -min 0 $fptr_in

# West edge, AXI4-Lite
set axi_in [get_ports -filter "direction == input" axi_*]
set axi_out [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$control_outside -max 640 $axi_in
set_input_delay {*}$control_outside -min 0 $axi_in
set_output_delay {*}$control_outside -max 640 $axi_out
set_output_delay {*}$control_outside -min 0 $axi_out

# West edge, resets
# The zero input delay only gives each bound a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ctl_clk [get_ports ctl_rst_n]
# Asynchronous core reset into its synchronizer, bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer takes the core reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous control reset into its synchronizer, bounded to one control period.
set_max_delay -ignore_clock_latency $ctl_period -from [get_ports ctl_rst_n]
# The synchronizer takes the control reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports ctl_rst_n]

# West edge, scan
# The 36 chains pass the band from the partitions to the west edge, so each
# side of the pin gets 40% of the period.
# Chain 3 holds the slave's ctl_clk registers and is timed on that clock.
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain != 3} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
  }
}
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$control_outside -max $scan_budget [get_ports {scan_in[3]}]
set_input_delay {*}$control_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$control_outside -max $scan_budget [get_ports {scan_out[3]}]
set_output_delay {*}$control_outside -min 0 [get_ports {scan_out[3]}]
if {$::MODE eq "func"} {
  # Scan inputs reach only the scan muxes, which func mode holds on their data input, so they are held as well.
  set_case_analysis 0 [get_ports scan_in*]
  # The tester reads scan_out only while scan_en is high, which func mode holds low.
  set_false_path -to [get_ports scan_out*]
}
