# Each DFFHQN becomes the SDFH of the same drive and flavour. SE takes
# scan_en, and SI takes the flop's own QN until the chains are stitched, which
# gives it about the load that its chain will give it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set own [dict get $nets QN]
  if {$own eq "NULL"} {
    set own [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_flop findITerm QN] connect $own
  }
  [$scan_flop findITerm SI] connect $own
  incr swapped
}

puts "scan swap: $swapped flops now scan flops, [llength $kept] other flops kept"
foreach line [lsort $kept] {
  puts "  kept $line"
}
