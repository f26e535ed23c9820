rtl/ibw_pkg.sv
rtl/part_ecc_pkg.sv
rtl/lib_clock_gate.sv
rtl/lib_mbist.sv
rtl/lib_reset_sync.sv
rtl/lib_rf_128x64.sv
rtl/lib_rf_64x64.sv
rtl/lib_sram_256x128.sv
rtl/lib_sram_256x64.sv
rtl/part_bank.sv
rtl/part_ecc_correct.sv
rtl/part_ecc_parity.sv
rtl/part_read.sv
rtl/part_regs.sv
rtl/part_write_buffer.sv
rtl/part_write_encode.sv
rtl/ingress_drain.sv
rtl/ingress_gather.sv
rtl/ingress_header.sv
rtl/ingress_port_state.sv
rtl/ingress_ready_queue.sv
rtl/part_ingress.sv
rtl/ibw_part.sv
models/fakeram_256x128.v
models/fakeram_256x64.v
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
models/ICGx1_ASAP7_75t_R.v
tb/unit/unit_part.sv
