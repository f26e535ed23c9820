if {![info exists ::MODE]} {
  set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {$::MODE ni {func shift}} {
  error "ibw_part.sdc: MODE must be func or shift, not $::MODE"
}

# CLOCK
set clk_period [expr {$::MODE eq "shift" ? 5000 : 640}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the usual derate.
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

# South edge. The top's south ports sit straight below these pins, so each
# budget is the top's own plus 20 ps for its port buffer and few um of wire.
set mac_in [get_ports mac_*]
set egr_in [get_ports -filter "direction == input" egr_*]
set egr_out [get_ports -filter "direction == output" egr_*]
set hdr_out [get_ports hdr_*]
# The top has no room for hold cells at its south ports, and it times its
# trunk early against a late partition clock, about 25 ps at the fast
# corner. The MAC inputs, which run straight into the I0 registers, take
# that off their minimum. The egress requests keep zero, because their read
# decision has no setup slack to give to hold cells.
set south_hold_margin 25
set_input_delay {*}$outside -max 310 $mac_in
set_input_delay {*}$outside -min -$south_hold_margin $mac_in
set_input_delay {*}$outside -max 340 $egr_in
set_input_delay {*}$outside -min 0 $egr_in
set_output_delay {*}$outside -max 280 $hdr_out
set_output_delay {*}$outside -min 0 $hdr_out
set_output_delay {*}$outside -max 340 $egr_out
set_output_delay {*}$outside -min 0 $egr_out

# North edge. Each port has a flop on both sides of the level boundary. Of
# the 640 ps cycle, 20 go to uncertainty, 150 to the two scan flops' clock to
# output and setup, 22 to data derate, 55 to the derate of the unshared clock,
# 60 to skew and 25 to the timing view, which leaves 308 ps of logic and wire
# across both levels. The top takes 238 of them for up to 570 um of band wire
# to the crossbar registers and the partition keeps 70 between its flop and
# the pin. Outside the pin are then the top's 238 and half of the register
# overhead, derates, skew and view (156), 394 ps.
set north_budget 394
set north_in [get_ports -filter "direction == input" {xbi_* sch_* lnk_* reg_* bist_* enable rst_n}]
set north_out [get_ports -filter "direction == output" {xbo_* sch_* lnk_* reg_* bist_*}]
set_input_delay {*}$outside -max $north_budget $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max $north_budget $north_out
set_output_delay {*}$outside -min 0 $north_out

# SCAN
# The chains run on through the top to its west edge, so in shift mode each
# side of the pin gets 40% of the period. In func mode they keep the budget
# of the other north-edge ports.
set scan_budget [expr {$::MODE eq "shift" ? 2000 : $north_budget}]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$::MODE eq "func"} {
  # Scan inputs reach only the scan muxes, which func mode holds on their data input, so they are held as well.
  set_case_analysis 0 [get_ports scan_in*]
  # The tester reads scan_out only while scan_en is high, which func mode holds low.
  set_false_path -to [get_ports scan_out*]
}
