set block [ord::get_db_block]
set_global_routing_layer_adjustment $min_layer-$max_layer $global_route_adjustment

# No wire of the top crosses a partition, and M7 over the partitions
# carries their doubled straps, so the router keeps off M7 there. Left
# open, it took crossbar wires from the band down over a partition, along
# the south edge and back up. Nor may the band's wires run along the strip
# of port buffers south of the partitions, which only the ports' short nets
# cross. Those nets still jog on M4 and M6 beside the ports, so these layers
# are closed to the router's plan, not to the wires, by a capacity cut in
# place of a routing blockage.
set part_bottom 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fake* [$master getName]]} continue
  set box [$inst getBBox]
  set part_bottom [expr {min($part_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
}
set die [$block getDieArea]
foreach {layer adjustment} {M4 0.5 M6 1.0} {
  set_global_routing_region_adjustment [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] $part_bottom] -layer $layer -adjustment $adjustment
}
