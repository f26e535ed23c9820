# TECHNOLOGY AND CELLS
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEF)] && $::env(BLOCK_LEF) ne ""} {
  read_lef $::env(BLOCK_LEF)
}

# CORNERS
# Repairs see setup at the slow corner and hold at the fast one together,
# so that hold buffers never take setup slack that they cannot see. The
# level has no generated clock, whose latency two corners would mix.
define_corners slow fast
set lib_dir $platform/lib/NLDM
foreach corner {slow fast} {
  set suffix [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_SEQ_${flavour}_${suffix}_nldm_*.lib]
    # Simple cells ship twice at the fast corner; the older file matches the other groups.
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_*.lib.gz]] 0]
    }
  }
  # The kit's memories have a typical view only, which serves both corners.
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# The block's fast view sits beside its slow one unless named.
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty -corner slow $::env(BLOCK_LIB)
  set block_fast [expr {[info exists ::env(BLOCK_LIB_FAST)] ? $::env(BLOCK_LIB_FAST) : [string map {_slow.lib _fast.lib} $::env(BLOCK_LIB)]}]
  read_liberty -corner fast $block_fast
}
set corner slow
