set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set out $::env(STAGE_OUT)
set design $::env(DESIGN)
set parasitics $::env(PARASITICS)
file mkdir $out

read_db $::env(DB)
source $platform/setRC.tcl

# NETLIST
# The flat session reads this netlist, so its names match the parasitics. A
# net that keeps a port's name but no longer reaches the port (behind a
# restored output buffer, before the finish stage renames it) is renamed
# first, since the netlist would call it otherwise and the parasitics not.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || $net eq [$bterm getNet]} continue
  set name net_[regsub -all {[][]} [$bterm getName] _]
  while {[$block findNet $name] ne "NULL"} {
    append name _
  }
  $net rename $name
}
write_verilog $out/$design.v

# PARASITICS
# A database without routes gets estimates, so flat timing can be tried
# before the levels are routed.
switch $parasitics {
  extraction {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$design.spef
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $out/$design.spef
  }
  placement {
    estimate_parasitics -placement -spef_file $out/$design.spef
  }
  default {
    error "PARASITICS must be extraction, global_routing or placement, not $parasitics"
  }
}
if {![file exists $out/$design.spef] || [file size $out/$design.spef] == 0} {
  error "no parasitics were written to $out/$design.spef"
}

# HOLD BUFFERS AT THE SRAM INPUTS
# Walks back from every macro input through buffers to the first other cell,
# and counts the buffers that hold repair named (hold<number>). Other
# buffers on the way belong to the design repair and are counted apart.
set block [ord::get_db_block]
set macro_inputs 0
set padded_inputs 0
set hold_buffers 0
set other_buffers 0
set longest 0
set longest_pin ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fake* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[string match *clk* [$mterm getName]]} continue
    incr macro_inputs
    set chain 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver "NULL"
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
          break
        }
      }
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      if {![string match BUF* [[$cell getMaster] getName]] && ![string match HB* [[$cell getMaster] getName]]} break
      if {[regexp {^hold\d+$} [lindex [split [$cell getName] /] end]]} {
        incr chain
      } else {
        incr other_buffers
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$chain} {
      incr padded_inputs
      incr hold_buffers $chain
    }
    if {$chain > $longest} {
      set longest $chain
      set longest_pin "[$inst getName]/[$mterm getName]"
    }
  }
}
if {$macro_inputs == 0} {
  error "no macro inputs found in $::env(DB)"
}
set summary [format "hold buffers at SRAM inputs: %d on %d of %d inputs, longest chain %d (%s); %d design-repair buffers on the same paths" \
  $hold_buffers $padded_inputs $macro_inputs $longest $longest_pin $other_buffers]
puts $summary
set report [open $out/$design.hold_buffers.txt w]
puts $report $summary
close $report
