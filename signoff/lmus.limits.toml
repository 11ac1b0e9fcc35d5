# Lillooet-MUS sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"

# planned size, held as a ceiling at twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 2.5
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
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# group command and result, north edge
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# axi4-lite on clk_cfg, south edge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput of the workload run, two lanes
[[goal]]
figure = "bench_group_cycles"
max = 704

# eight 256x64 banks and one 256x32 table
[[goal]]
figure = "macro_area_um2"
min = 5969.0

# outline 3 high by 2 wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.485
max = 1.515

# outline at the RTL freeze: 54% starting utilization of the frozen netlist and its nine macros, 3:2
[[goal]]
figure = "die_area_um2"
min = 27700.0
max = 27970.0
