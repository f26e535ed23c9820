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
input_ns = [0.0, 0.394]
output_ns = [0.0, 0.394]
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

# STRUCTURE
# Partition counters are cleared by any write, whatever its data, and the
# error injection register holds two bits, so the upper 30 bits of the
# register bus's write data have no reader in the partition.
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "partition registers take only write data bits 1:0; counters clear on any write"
