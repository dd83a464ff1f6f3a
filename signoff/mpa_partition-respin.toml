include = "signoff/mpa_partition.limits.toml"
design = "designs/mpa_partition-respin.json"

# The base revision's routed partition and the respin's own folder
[vars]
base = "build/mpa_partition"
respin = "build/respin_eco"

[files]
synth = "$respin/1_synth.v"
odb = "$respin/final.odb"
gds = "$respin/final.gds"

# The respin changes metal from M2 up and reconnects spare cells, so every
# cell, port and pin stays where the base put it, and so does the clock tree.
[frozen]
start = "$base/final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]

[[mode]]
name = "func"
sdc = ["constraints/mpa_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_partition.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Port budgets of the partition, derived in constraints/mpa_partition.func.sdc
[[timing.port]]
name = ["fill_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["ras_*", "vtx_*"]
modes = ["func"]
input_ns = [0.0, 0.540]
output_ns = [0.0, 0.540]

[[timing.port]]
name = ["vtx_ready"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["fab_in*", "fab_out*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The top's SRAMs, for the bench that tests the partition in place
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
