set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner in three flavours. The first file sets the units (ps, fF),
# so the macros' files, which count in ns and pF, come last.
set lib_dir $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan and gate cells come in after
# synthesis, so the netlist holds only flops that the scan swap can replace.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that the register
# match of the sign-off equivalence check can follow each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 32768

# Kept modules give a count of cells by unit, for a trial only.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
  set_keep_hierarchy -all
}

# SOURCES
set options [list -top $top]
if {[info exists ::env(SYNTH_BLACKBOX)] && $::env(SYNTH_BLACKBOX) ne ""} {
  foreach box $::env(SYNTH_BLACKBOX) {
    lappend options -blackbox $box
  }
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
  }
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# CONSTRAINTS
set MODE func
read_sdc -read_dir [file dirname $::env(SIGNOFF_SDC_HELPER)] $::env(SYNTH_SDC)

# BUILD
# The stages give the equivalence check its hints.
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages

# RESULTS
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 1000 > $out/paths.txt
