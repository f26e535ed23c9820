set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set design $::env(DESIGN)
set views $::env(VIEWS)
set report $::env(REPORT)
set faults {}

# FILES
set corners {slow typical fast}
set modes {func shift}
set names [list $design.gds $design.lef $design.v $design.spef]
foreach corner $corners {
  lappend names ${design}_$corner.lib
}
foreach mode $modes {
  lappend names ${design}_$mode.sdc
}
foreach name $names {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    lappend faults "files: $name is missing or empty"
  }
}

# NETLIST
read_verilog $views/$design.v
link_design $design
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
if {[dict size $ports] == 0} {
  error "$design.v: the linked design has no ports"
}

# Every view names the netlist's ports, each in its direction.
proc compare_ports {view found} {
  set missing {}
  set turned {}
  set extra {}
  dict for {name direction} $::ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned $name
    }
  }
  dict for {name direction} $found {
    if {![dict exists $::ports $name]} {
      lappend extra $name
    }
  }
  foreach {list words} {missing "ports missing" turned "ports in the wrong direction" extra "pins that the netlist lacks"} {
    set names [set $list]
    if {[llength $names]} {
      lappend ::faults "$view: [llength $names] $words, such as [lrange $names 0 2]"
    }
  }
}

# A tool's warning on reading a view is a fault of the view.
proc warnings {said} {
  set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $said]
  if {[llength $lines] == 0} {
    return ""
  }
  return "[llength $lines] warnings on reading, such as [lindex $lines 0]"
}

# CONSTRAINTS
# Read in turn into one session, so the second mode defines the clocks anew.
foreach mode $modes {
  if {[catch {read_constraints $views/${design}_$mode.sdc $mode} message]} {
    lappend faults "sdc $mode: $message"
  }
}

# PARASITICS
# One file serves every corner. Only drivers of nets without loads may lack
# parasitics, such as the unused carry outputs of full adders.
with_output_to_variable said { read_spef $views/$design.spef }
if {[warnings $said] ne ""} {
  lappend faults "spef: [warnings $said]"
}
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
  error "spef: report_parasitic_annotation gave no counts"
}
set listed 0
set loaded {}
foreach line [split $listing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend loaded $name
  }
}
if {$listed != $unannotated + $partial} {
  error "spef: $listed drivers listed against $unannotated unannotated and $partial partial"
}
if {[llength $loaded] || $partial} {
  lappend faults "spef: [llength $loaded] unannotated drivers with loads and $partial partly annotated, such as [lrange $loaded 0 2]"
}
set loadless [expr {$unannotated - [llength $loaded]}]

# LIBERTY
# The nominal conditions of each view must be those of the kit's library
# for its corner.
foreach corner $corners {
  set view "liberty $corner"
  set path $views/${design}_$corner.lib
  if {![file exists $path]} continue
  if {[catch {with_output_to_variable said { read_liberty $path }} message]} {
    lappend faults "$view: $message"
    continue
  }
  # Each corner's view repeats the cell of the one before, which the timer notes.
  regsub -all -line {^\[WARNING STA-9719\] .* are in an earlier library too, first \S+ in .*$} $said "" said
  if {[warnings $said] ne ""} {
    lappend faults "$view: [warnings $said]"
  }
  set library ${design}_$corner
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    lappend faults "$view: no cell $design in library $library"
    continue
  }
  set found {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    dict set found [get_name $pin] [get_property $pin direction]
  }
  compare_ports $view $found

  set suffix [dict get {slow SS typical TT fast FF} $corner]
  set kit [lindex [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${suffix}_nldm_*.lib] 0]
  foreach {file label} [list $path view $kit kit] {
    set channel [open $file]
    set head [read $channel 4000]
    close $channel
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
      error "$file: no nominal voltage or temperature in its header"
    }
    set conditions($label) [list [expr {double($voltage)}] [expr {double($temperature)}]]
  }
  if {$conditions(view) ne $conditions(kit)} {
    lappend faults "$view: nominal $conditions(view) (V, C), the kit's $corner library $conditions(kit)"
  }

  # Clock to output, the first entry of each rising-edge arc's rise table
  set channel [open $path]
  set delays {}
  set edge 0
  set table 0
  while {[gets $channel line] >= 0} {
    if {[string match "*timing() \{*" $line]} {
      set edge 0
    } elseif {[string match "*timing_type : rising_edge;*" $line]} {
      set edge 1
    } elseif {$edge && [string match "*cell_rise(*" $line]} {
      set table 1
    } elseif {$table && [regexp {values\("\s*(-?[0-9.]+)} $line -> delay]} {
      lappend delays $delay
      set edge 0
      set table 0
    }
  }
  close $channel
  if {[llength $delays] == 0} {
    lappend faults "$view: no clock-to-output arc"
  } else {
    set sorted [lsort -real $delays]
    set clock_to_output($corner) [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
}

# A fast view written beside the slow corner gets the slow clock to output.
if {[array size clock_to_output] == 3} {
  lassign [lmap corner $corners { set clock_to_output($corner) }] slow typical fast
  if {!($slow > $typical && $typical > $fast)} {
    lappend faults "liberty: median clock to output $slow, $typical, $fast ps at slow, typical, fast does not fall"
  }
}

# LEF
if {[catch {with_output_to_variable said { read_lef $views/$design.lef }} message]} {
  lappend faults "lef: $message"
} else {
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    lappend faults "lef: no macro $design"
  } else {
    set found {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
      } else {
        dict set found [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    compare_ports lef $found
    if {"VDD" ni $supplies || "VSS" ni $supplies} {
      lappend faults "lef: supply pins are [list $supplies], not VDD and VSS"
    }
    if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
      lappend faults "lef: macro $design has no size"
    }
  }
}

# REPORT
set channel [open $report w]
foreach fault $faults {
  puts $channel $fault
}
close $channel
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT $fault"
  }
  error "[llength $faults] faults in the hand-off views of $design (see $report)"
}
puts "hand-off views of $design: [dict size $ports] ports in netlist, Liberty and LEF;\
  median clock to output [join [lmap corner $corners { format "%s %s ps" $corner $clock_to_output($corner) }] ", "];\
  SDC of [llength $modes] modes read clean; parasitics on every loaded net ($loadless drivers without loads bare)"
