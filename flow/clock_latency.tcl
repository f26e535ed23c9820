# Latency is taken on propagated clocks at every stage, so a level without
# a tree shows as a miss and never as an ideal zero.
set ::env(CLOCK_TREE) 1
source [file dirname [info script]]/flat_design.tcl

# TARGETS (ps)
set target_insertion 650
set skew_band 120
set slow_floor 590
set slow_ceiling 710

# Insertion delay is the tree's own delay, so the derates of the timing
# checks are taken off before it is measured.
unset_timing_derate

# SINKS
# Registers are every flop and latch, top and partitions alike. Clock gates
# are part of the tree, and the SRAM clock pins are clocked early on
# purpose, so both are kept apart.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc level_of {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return $::design
}

proc sink {pin} {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "no clock arrives at $name"
  }
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  return [list $name [level_of $name] [join $clocks ,] $early $late]
}

set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fake* $cell]} continue
  lappend registers [sink $pin]
}

# The register files' write clocks launch nothing, so the macros' clock
# pins are found from the macros themselves.
set macros {}
foreach cell [all_registers -cells] {
  if {![string match fake* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend macros [sink $pin]
    }
  }
}
if {[llength $registers] == 0} {
  error "no register clock pins found"
}

# LATENCY BY LEVEL AND CLOCK
set lines [list [format "%-28s %8s %9s %9s %9s %9s" "registers ($corner)" count "min (ps)" "median" "max (ps)" "band"]]
set groups {}
foreach entry $registers {
  lassign $entry name level clocks early late
  dict lappend groups "$level $clocks" [list $early $late]
}
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  set early [lmap value $values { lindex $value 0 }]
  set late [lmap value $values { lindex $value 1 }]
  set low [tcl::mathfunc::min {*}$early]
  set high [tcl::mathfunc::max {*}$late]
  lappend lines [format "%-28s %8d %9.1f %9.1f %9.1f %9.1f" $key [llength $values] $low [median $late] $high [expr {$high - $low}]]
}
set all_early [lmap entry $registers { lindex $entry 3 }]
set all_late [lmap entry $registers { lindex $entry 4 }]
set lowest [tcl::mathfunc::min {*}$all_early]
set highest [tcl::mathfunc::max {*}$all_late]
set register_median [median $all_late]
set band [expr {$highest - $lowest}]
lappend lines [format "%-28s %8d %9.1f %9.1f %9.1f %9.1f" "all registers" [llength $registers] $lowest $register_median $highest $band]

# SRAM CLOCK LEAD
# Lead is the register median of the macro's own level less the macro's
# clock arrival.
set level_arrivals {}
foreach entry $registers {
  dict lappend level_arrivals [lindex $entry 1] [lindex $entry 4]
}
set level_medians [dict map {level values} $level_arrivals { median $values }]
set leads {}
foreach entry $macros {
  lassign $entry name level clocks early late
  dict lappend leads $level [expr {[dict get $level_medians $level] - $late}]
}
foreach level [lsort [dict keys $leads]] {
  set values [dict get $leads $level]
  lappend lines [format "SRAM clock lead %-12s %4d pins, %.1f to %.1f ps ahead of the level's register median" \
    $level [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# VERDICT
set faults {}
if {$band > $skew_band} {
  lappend faults [format "skew band %.1f ps over %d ps" $band $skew_band]
}
if {$corner eq "slow" && ($lowest < $slow_floor || $highest > $slow_ceiling)} {
  lappend faults [format "insertion %.1f to %.1f ps outside %d to %d ps (target %d)" $lowest $highest $slow_floor $slow_ceiling $target_insertion]
}
set report [open $out/clock_$corner.txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
report_clock_skew -digits 1
if {[llength $faults]} {
  puts "clock $corner: FAIL, [join $faults {, }]"
  exit 1
}
puts "clock $corner: PASS"
