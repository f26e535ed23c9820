rtl/ibw_pkg.sv
rtl/lib_clock_gate.sv
rtl/lib_rf_64x64.sv
rtl/ingress_port_state.sv
rtl/ingress_header.sv
rtl/ingress_ready_queue.sv
rtl/ingress_drain.sv
rtl/ingress_gather.sv
rtl/part_ingress.sv
models/fakeregfile_64x64.v
models/ICGx1_ASAP7_75t_R.v
tb/unit/unit_ingress.sv
