rtl/ibw_pkg.sv
rtl/lib_rf_64x64.sv
rtl/lib_rf_128x64.sv
rtl/writer_queue.sv
rtl/writer_source.sv
rtl/writer_scheduler.sv
rtl/writer_free_list.sv
rtl/writer_commit.sv
rtl/writer_pending.sv
rtl/writer_link.sv
rtl/top_writer.sv
models/fakeregfile_64x64.v
models/fakeregfile_128x64.v
tb/unit/unit_writer.sv
