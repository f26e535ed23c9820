include = "signoff/ibw_part.limits.toml"
design = "designs/ibw_part.json"

[files]
synth = "build/flow/ibw_part/synth/ibw_part.v"
def = "build/flow/ibw_part/final/ibw_part.def"
gds = "build/flow/ibw_part/final/ibw_part.gds"

# PORT BUDGETS
# The partition's share of each cross-level path, derived in its SDC. South
# ports carry the top's budget plus its port buffer and wire.
[[timing.port]]
name = "mac*"
input_ns = [0.0, 0.31]

[[timing.port]]
name = "egr*"
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]

[[timing.port]]
name = "hdr*"
output_ns = [0.0, 0.28]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ibw_part.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibw_part.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The link-table macro sits in the top, whose RTL the partition's bench runs
# around the partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"
