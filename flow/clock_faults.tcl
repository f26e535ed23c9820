set flow_dir [file dirname [info script]]
source $flow_dir/libraries.tcl
set out $::env(STAGE_OUT)
set fault $::env(FAULT)
file mkdir $out

read_db $::env(DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Puts a chain of buffers with the given names in front of a pin, placed at
# the pin's cell so that the parasitics can be estimated.
proc buffer_chain {iterm names} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  foreach name $names {
    set cell [odb::dbInst_create $block $::buffer $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    [$cell findITerm Y] connect $net
  }
  $iterm connect $net
}

proc first_inst {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no instance of $pattern in $::env(DB)"
}

switch $fault {
  hold_buffers {
    # Two buffers named as hold repair names them, before one SRAM address pin.
    set macro [first_inst fakeram*]
    buffer_chain [$macro findITerm {addr_in[0]}] {hold900001 hold900002}
  }
  late_register {
    # One register hung 24 buffers below the rest of the tree.
    set register [first_inst SDFH*]
    set names {}
    for {set index 0} {$index < 24} {incr index} {
      lappend names late_clock_$index
    }
    buffer_chain [$register findITerm CLK] $names
  }
  default {
    error "FAULT must be hold_buffers or late_register, not $fault"
  }
}

write_db $out/$fault.odb
