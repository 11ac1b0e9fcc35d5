include = "signoff/lmus.limits.toml"
design = "design.json"

related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/synth/lmus.v"
def = "build/flow/final/lmus.def"
gds = "build/flow/final/lmus.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LMUS_CORE_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# power over the steady stream of eight-user groups, after the tables are written
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# release 1.1 targets at the workload, from the specification's power and size targets
[[goal]]
figure = "power_mw"
max = 34.0

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 7.07

# the function's 55,500 placed cells and the 972 spare cells
[[goal]]
figure = "placed_cells"
max = 56472

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

# memories, simulated with whole-word models
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and the chains are stitched by location after global placement and again by clock-tree leaf after the tree, so scan_out is tied low and scan_in is unread until then"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous pin, taken into the clk_core domain by the two-stage synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asynchronous pin, taken into the clk_cfg domain by the two-stage synchronizer u_cfg_reset"

# inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the port ignores the protection bits, and every register and table word is 32 bits wide, so address bits 1:0 select nothing (interface description, Ports)"
