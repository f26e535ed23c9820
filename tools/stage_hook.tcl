# Options of the layout tool's own for the stages after placement.

# The tree's skew is held to 40 ps. Clusters of 32 registers a leaf take a
# level off the tree.
set cts_options {-max_skew 40 -sink_clustering_size 32}

# Nets of ports under case analysis keep all their loads unless the repair
# is asked to buffer them too.
if {[info exists repair_case_ports] && $repair_case_ports} {
  set repair_design_options {-case_ports}
}

# A level's settings may give the slew that the tree aims at on register
# clock pins (clock_sink_slew), which then sets the depth of its tree.
if {[info exists clock_sink_slew]} {
  lappend cts_options -max_slew $clock_sink_slew
}

# After detailed routing, timing is repaired on extracted wires and the
# touched nets routed again, in rounds that are undone where they lose. The
# router's report of the last round replaces the first one's. A level's
# settings may give this repair a hold margin of its own
# (routed_hold_margin).
proc repair_routed {out} {
  global platform hold_margin
  set margin [expr {[info exists ::routed_hold_margin] ? $::routed_hold_margin : $hold_margin}]
  repair_routed_timing -rounds 3 -hold_margin $margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $out/drc.rpt]
}
