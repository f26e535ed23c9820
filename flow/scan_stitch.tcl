# Scan flops are stitched by location after a first global placement. The
# chains of each clock domain run in a serpentine over horizontal bands of
# the die, so each chain holds one slab of it. SDFH has QN only, so the data
# inverts at every stage, which the shift test expects.

proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

set block [ord::get_db_block]
set band [expr {[ord::microns_to_dbu $scan_band_height]}]

# DOMAINS
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan flop [$inst getName] has no clock from a port"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  dict lappend domains $root [list $row $along $inst]
}

# CHAINS PER DOMAIN
# Each domain gets chains in proportion to its flops, and at least one.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set roots [lsort -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]]
set shares {}
set given 0
foreach root [lrange $roots 1 end] {
  set share [expr {max(1, int(round(double($scan_chain_count) * [llength [dict get $domains $root]] / $total)))}]
  dict set shares $root $share
  incr given $share
}
dict set shares [lindex $roots 0] [expr {$scan_chain_count - $given}]
if {[dict get $shares [lindex $roots 0]] < 1} {
  error "$scan_chain_count chains are too few for [llength $roots] clock domains"
}

# STITCH
set chain 0
foreach root $roots {
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]] { lindex $entry 2 }]
  set share [dict get $shares $root]
  set length [expr {([llength $flops] + $share - 1) / $share}]
  for {set part 0} {$part < $share} {incr part} {
    set members [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan ports for chain $chain"
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }

    # The synthesized scan output is a buffer of a tie cell. Its input
    # moves to the chain's last flop.
    set out_driver ""
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_driver [$iterm getInst]
      }
    }
    if {$out_driver eq "" || [$out_driver findITerm A] eq "NULL"} {
      error "scan_out\[$chain\] is not driven by a buffer"
    }

    set previous $in_net
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    set out_input [$out_driver findITerm A]
    $out_input disconnect
    $out_input connect $previous
    puts "scan chain $chain: [llength $members] flops on $root"
    incr chain
  }
}

# Tie cells that the stitch has left without a load go.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}
