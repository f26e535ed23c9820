rtl/ibw_pkg.sv
rtl/top_counter.sv
rtl/lib_reset_sync.sv
rtl/lib_mbist.sv
rtl/top_reset.sv
rtl/top_axi.sv
rtl/top_regs.sv
rtl/top_crossbar_slice.sv
rtl/top_crossbar.sv
tb/unit/unit_control.sv
