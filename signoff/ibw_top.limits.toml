kind = "block"
kit = "asap7"
cells = 66000                      # ceiling, twice the planned 33,000 in the top

[limits]
ir_drop_pct = 1.6                  # 3% at 1.25x virus power is 2.4% at virus power, 1.6% of it in the top

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.280
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[[timing.port]]
name = "mac*"
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = "hdr*"
modes = ["func"]
output_ns = [0.0, 0.260]

[[timing.port]]
name = "egr*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "desc*"
modes = ["func"]
output_ns = [0.0, 0.290]

[[timing.port]]
name = "fptr*"
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 4.0, fakeregfile_64x64 = 4.0 }

[[goal]]
figure = "bench_cell_writes_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_words_per_kcycle"
min = 4000

[[goal]]
figure = "die_area_um2"
max = 511000                       # outline at RTL freeze: four partitions, 8.64 um channels and the band, 1,271.808 x 401.760 um
