set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
source $flow_dir/checks.tcl
set out $::env(STAGE_OUT)
file mkdir $out

# NETLISTS
# The partition's own netlist stands in for its view, so every copy is
# timed with its own tree and wires. Without a top netlist the partition is
# timed alone, against its own constraints.
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : ""}]
set design [expr {$top_netlist eq "" ? "ibw_part" : "ibw_top"}]
if {$top_netlist ne ""} {
  read_verilog $top_netlist
}
read_verilog $::env(PART_NETLIST)
link_design -hier $design
set partitions {}
# Linking gives each copy a module of its own (ibw_part_u_part1 and so on).
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[regexp {^ibw_part(_.+)?$} [get_property $cell ref_name]]} {
    lappend partitions [get_full_name $cell]
  }
}
if {$design eq "ibw_top" && [llength $partitions] != 4} {
  error "the top holds [llength $partitions] partitions, not four"
}

# CONSTRAINTS
set ::clock_tree_built $::env(CLOCK_TREE)
read_constraints $::env(SDC) [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

# PARASITICS
# One file a level, the partition's read once for each copy by its path.
source $platform/setRC.tcl
if {$design eq "ibw_top"} {
  read_spef $::env(TOP_SPEF)
  foreach partition $partitions {
    read_spef -path $partition $::env(PART_SPEF)
  }
} else {
  read_spef $::env(PART_SPEF)
}

# Drivers without parasitics would be timed with no wire. Tie cells and
# drivers of nets without loads are the only ones allowed.
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $listing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unannotated driver $name is not found"
  }
  if {[get_property $pin is_port]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "[llength $bare] drivers with loads have no parasitics, such as [lrange $bare 0 4]"
}
