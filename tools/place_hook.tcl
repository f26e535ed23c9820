# Repairs keep the gate in front of each synchronous reset, so that the
# equivalence check still finds the reset at every register.
set_opt_config -keep_reset_gates 1

# Setup repair goes on past ends that cannot close (the ports' budgets), so
# that every end within reach is closed too, with more rounds a repair.
set_opt_config -close_reachable 1 -effort high

# Nets to the block pins and ports that the level's settings name run on
# the upper layers, so that routing, repair and the estimates before them
# agree.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

if {[info exists long_net_layers]} {
  set long_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set long 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [matches_any [[$iterm getMTerm] getName] $long_net_block_pins]} {
        set long 1
        break
      }
    }
    foreach bterm [$net getBTerms] {
      if {[matches_any [$bterm getName] $long_net_ports]} {
        set long 1
      }
    }
    if {$long} {
      lappend long_nets [$net getName]
    }
  }
  if {[llength $long_nets]} {
    set_net_routing -layers $long_net_layers [get_nets $long_nets]
  }
  puts "long nets: [llength $long_nets] on $long_net_layers"
}
