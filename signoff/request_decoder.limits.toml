# Fabric request decoder, A0: targets of the specification

kind = "block"
kit  = "asap7"

# Planned size 50,000 cells; this ceiling is twice that, since synthesis
# settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Power and static drop are judged at the slow corner, with a fixed
# power for each SRAM macro.
[power]
corner = "SS"

[power.macro_mw]
fakeregfile_128x64 = 4.0
fakeram_256x64     = 4.0
fakeram_256x128    = 4.0

# Clocks: the divided clock's entry comes first, so it binds ahead of clk.
[[timing.clock]]
name           = ["axil_clk"]
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, as shares of the period of each delay's own clock: in
# shift mode that is the 10 ns scan clock. Named interfaces come ahead of
# the catch-all, since the first match binds.
[[timing.port]]
name       = ["media*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["miss_*", "fill_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["axil_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Ingress, completion and every other port
[[timing.port]]
name       = ["*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 38.0]
output_pct = [0.0, 38.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# Sustained ingress rate of one 256-bit flit per cycle at 943 ps
[[goal]]
figure = "bench_ingress_gbps"
min    = 271.0

# Uncontended single-flit read, ingress port to media port
[[goal]]
figure = "bench_read_latency_cycles"
max    = 7

# Rectangular outline, 1.6:1, long east-west
[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 1.58
max    = 1.62

# Outline for the starting utilization of 54% (53.5 to 54.5%) of the design
# at media queue depth 8: 15,974 um2 of cells and macros at the floorplan
# (6,986 of cells, 8,989 of macros), a core margin of 2.16 um on each side,
# 1.6:1
[[goal]]
figure = "die_area_um2"
min    = 30851
max    = 31413
