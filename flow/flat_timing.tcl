source [file dirname [info script]]/flat_design.tcl

# BOUNDARY
set boundary [get_pins [lmap partition $partitions { string cat $partition /* }]]
if {[llength $boundary] == 0} {
  error "no pins found on the partitions"
}

proc level_of {pin} {
  if {[get_property $pin is_port]} {
    return ports
  }
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}

# PATHS BETWEEN LEVELS
# The worst path to every endpoint that passes a partition pin, grouped by
# the levels at its two ends.
set mode $::MODE
set failed 0
set results [open $out/flat_${mode}_$corner.txt w]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    error "no $check path crosses a partition boundary"
  }
  set groups {}
  foreach end $ends {
    set from [level_of [get_property $end startpoint]]
    set to [level_of [get_property $end endpoint]]
    set slack [get_property $end slack]
    set key "$from -> $to"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack 0.0 0]
    }
    lassign [dict get $groups $key] count worst total violations
    incr count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violations
    }
    dict set groups $key [list $count $worst $total $violations]
  }
  set lines [list [format "%-22s %8s %10s %10s %10s" "$check ($corner, $mode)" endpoints "WNS (ps)" "TNS (ps)" failing]]
  set block_worst 1e9
  foreach key [lsort [dict keys $groups]] {
    set figures [dict get $groups $key]
    lassign $figures count worst total violations
    lappend lines [format "%-22s %8d %10.1f %10.1f %10d" $key $count $worst $total $violations]
    set block_worst [expr {min($block_worst, $worst)}]
  }
  foreach line $lines {
    puts $line
    puts $results $line
  }
  if {$block_worst < 0} {
    set failed 1
  }

  # WORST PATHS
  report_checks -through $boundary -path_delay $delay -group_path_count 5 -format end
  report_checks -through $boundary -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {cap slew fanout} > $out/flat_${mode}_${corner}_$check.rpt
}
close $results

if {$failed} {
  puts "flat timing $corner $mode: FAIL, paths between levels have negative slack (see $out/flat_${mode}_${corner}_*.rpt)"
  exit 1
}
puts "flat timing $corner $mode: PASS"
