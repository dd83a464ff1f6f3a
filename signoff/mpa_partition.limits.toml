# Pitta-MPA partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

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

# Outline at RTL freeze, from 50% utilization with spare cells included
[[goal]]
figure = "die_area_um2"
max = 14200

# Sustained replay of fully surviving meshlets, in the base and the respin
[[goal]]
figure = "bench_cycles_per_meshlet"
max = 16.25
