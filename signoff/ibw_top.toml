include = ["signoff/ibw_top.limits.toml", "signoff/ibw_top.power.toml"]
design = "designs/ibw_top.json"

# The path-exception audit traces the paths of every port of the top before
# and after the exceptions; here it runs longer than the command's
# 60-minute limit for one tool run, so every time-out is four times as long.
patience = 4

# ctl_clk is clk divided by two outside the block, rising on every second
# rising edge of clk, so the AXI slave's transfers are timed, not synchronized.
related_clocks = [["clk", "ctl_clk"]]

[files]
synth = "build/flow/ibw_top/synth/ibw_top.v"
def = "build/flow/ibw_top/final/ibw_top.def"
gds = "build/flow/ibw_top/final/ibw_top.gds"

# PORT DRIVERS AND LOADS
# Scan and test ports have no budget of their own in either mode; the SDC
# gives them 40% of the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ibw_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ibw_top.sdc"]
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

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The partition is a hardened block, whose layout the top's GDS merges. Its
# GDS is named here so that lvs and levels hold it to the partition's own
# whole sign-off run (build/signoff/ibw_part) on that same file.
[[macro]]
name = "ibw_part"
lef = "build/flow/ibw_part/abstract/ibw_part.lef"
gds = "build/flow/ibw_part/final/ibw_part.gds"
lib = { slow = "build/flow/ibw_part/abstract/ibw_part_slow.lib", typical = "build/flow/ibw_part/abstract/ibw_part_typical.lib", fast = "build/flow/ibw_part/abstract/ibw_part_fast.lib" }

# STRUCTURE
# Registers are addressed by word and the protection attributes are ignored
# (the interface specification, Registers), so these AXI4-Lite inputs have
# no reader.
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]"]
reason = "word addresses use bits 15:2, and awprot and arprot are ignored by the register interface"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.first"]
reason = "core reset, asserted at any time, released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_reset.u_ctl_sync.first"]
reason = "control reset, asserted at any time, released through its two-stage synchronizer"

# Synthesis merges the synchronizer's test bypass into the AND-OR gate in
# front of the first pipeline stage, so the pin still has a structural path
# to that stage. With test_mode held at 0 the gate passes only the
# synchronizer's last stage, which the equivalence check proves on the final
# netlist with test_mode at 0.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.core_stage_1"]
reason = "test_mode bypass of the core reset synchronizer, merged into the gate at core_stage_1; blocked with test_mode at 0 (equivalence of the final netlist)"
