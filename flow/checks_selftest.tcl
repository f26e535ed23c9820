set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
file mkdir $out
read_db $::env(PLACED_DB)
set missed 0

# UNMATCHED CONSTRAINT
set bad_sdc $out/unmatched.sdc
set channel [open $bad_sdc w]
puts $channel "source $::env(SDC)"
puts $channel "set_false_path -to \[get_pins no_such_cell/D\]"
close $channel
if {[catch {read_constraints $bad_sdc func} message]} {
  puts "selftest: unmatched constraint failed as it should ($message)"
} else {
  puts "selftest: unmatched constraint passed, but should have failed"
  incr missed
}
read_constraints $::env(SDC) func

# BROKEN LEVEL
# An output loses its delay, one macro is moved onto another, and one cell
# loses its supply. Each must show as a fault of its own.
set block [ord::get_db_block]
set output [lindex [get_ports -filter "direction == output" *] 0]
unset_output_delay -clock clk $output
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation [expr {$x + 1000}] $y
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
    break
  }
}
catch {check_level $out}
set channel [open $out/checks.txt]
set found [read $channel]
close $channel
foreach {label pattern} {
  "macro overlap" {macros .* overlap}
  "loose supply" {supply pins on no net}
  "unconstrained endpoint" {^constraints:}
} {
  if {[regexp -line $pattern $found]} {
    puts "selftest: $label failed as it should"
  } else {
    puts "selftest: $label passed, but should have failed"
    incr missed
  }
}

if {$missed} {
  error "selftest: $missed faulty inputs passed the checks"
}
puts "selftest: PASS"
