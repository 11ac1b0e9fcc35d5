# Lillooet-MUS 1 GHz speed grade, from the specification's targets: the 800 MHz block's limits with the periods and
# port budgets scaled by 0.8, the memories' powers by 1.25, and the same outline for a drop-in replacement

kind = "block"
kit = "asap7"

# planned size, held as a ceiling at twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the 800 MHz powers of the memories, scaled with the clock
[power]
macro_mw.fakeram_256x64 = 3.125
macro_mw.fakeram7_256x32 = 1.875

# clocks by mode; clk_cfg is clk_core divided by two
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# gram stream, east edge
[[timing.port]]
name = "gram_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# group command and result, north edge
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# axi4-lite on clk_cfg, south edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput of the workload run, two lanes: the same cycles per group as at 800 MHz
[[goal]]
figure = "bench_group_cycles"
max = 704

# power at the workload: release 1.1's 34 mW and release 1.0's 7.07 mW outside the memories, scaled with the clock
[[goal]]
figure = "power_mw"
max = 42.5

[[goal]]
figure = "power_outside_macros_mw"
value = "power_mw - macro_power_mw"
max = 8.84

# eight 256x64 banks and one 256x32 table
[[goal]]
figure = "macro_area_um2"
min = 5969.0

# outline of the 800 MHz block, 3 high by 2 wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.485
max = 1.515

[[goal]]
figure = "die_area_um2"
min = 27700.0
max = 27970.0
