kind = "block"
kit = "asap7"
cells = 152000                     # ceiling, twice the planned 76,000 per partition

[limits]
ir_drop_pct = 0.8                  # 3% at 1.25x virus power is 2.4% at virus power, 0.8% of it in the partition

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.640
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.020]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 8.0, fakeram_256x64 = 5.0, fakeregfile_64x64 = 4.0 }

[[goal]]
figure = "die_area_um2"
max = 78000                        # outline at RTL freeze: 305.856 x 254.880 um, 62% starting utilization
