# Reads a level's constraints in one mode, and stops on any warning, such as
# a name that matches nothing or an exception with an empty list. Clocks
# defined again by a second read are expected.
proc read_constraints {path mode} {
  set ::MODE $mode

  # A read keeps the case analysis of the one before, such as func mode's
  # scan_in held at 0, which left the scan inputs' paths untimed in every
  # later read of shift mode. Every input is freed first.
  with_output_to_variable freed {
    foreach port [all_inputs] {
      catch {unset_case_analysis $port}
    }
  }
  with_output_to_variable said { read_sdc $path }
  puts -nonewline $said
  set warnings [regexp -all -line {^\[(WARNING|ERROR) (?!.*is defined anew)} $said]
  if {$warnings} {
    error "$path in $mode mode: $warnings warnings, such as: [lindex [split [string trim $said] \n] 0]"
  }
}

# Hold repair of the paths from some inputs alone, in a read of one mode:
# the inputs that func mode holds by case analysis, or inputs that take a
# wider margin than the rest. A repair in another mode must not reach the
# other paths, because it sees setup far from binding there, and when it
# did it slowed func's setup paths by up to 40 ps.
proc repair_input_hold {path mode inputs repair} {
  read_constraints $path $mode
  set others {}
  foreach port [all_inputs] {
    set named 0
    foreach pattern $inputs {
      if {[string match $pattern [get_full_name $port]]} {
        set named 1
      }
    }
    if {!$named} {
      lappend others $port
    }
  }
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from $others
  uplevel 1 $repair
  unset_path_exceptions -hold -from [all_registers]
  unset_path_exceptions -hold -from $others
  read_constraints $path func
}

# Checks that CI needs of a placed or later database. Every check runs, the
# faults go to OUT/checks.txt, and the step fails if there are any.
proc check_level {out} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set faults {}

  # PLACEMENT
  if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
    lappend faults "placement: $message (see $out/placement.rpt)"
  }

  # MACROS
  # Each is placed, inside the core, on the manufacturing grid, and apart
  # from every other.
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend faults "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
  }
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # SUPPLIES
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    lappend faults "[llength $loose] supply pins on no net, such as [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
      lappend faults "grid $net: $message (see $out/grid_$net.rpt)"
    }
  }

  # CONSTRAINTS
  check_setup -verbose > $out/check_setup.txt
  if {[file size $out/check_setup.txt] > 0} {
    set channel [open $out/check_setup.txt]
    set first [gets $channel]
    close $channel
    lappend faults "constraints: $first (see $out/check_setup.txt)"
  }

  set channel [open $out/checks.txt w]
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  if {[llength $faults]} {
    foreach fault $faults {
      puts "FAULT $fault"
    }
    error "[llength $faults] faults in the checks of $out"
  }
  puts "checks: placement, [llength $macros] macros, supplies, grid and constraints clean"
}
