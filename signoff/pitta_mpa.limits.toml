# Pitta-MPA top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets in functional mode, by interface
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name = ["ras*", "vtx*"]
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

[[timing.port]]
name = ["fab_in*", "fab_out*"]
modes = ["func"]
input_ns = [0.0, 0.292]
output_ns = [0.0, 0.292]

# Remaining ports (scan) in functional mode, and every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained replay of fully surviving meshlets
[[goal]]
figure = "bench_cycles_per_meshlet"
max = 16.25

# Outline at RTL freeze: four partitions of the 50% utilization outline in a
# row along the north edge, channels, end strips and the south strip
[[goal]]
figure = "die_area_um2"
max = 123000
