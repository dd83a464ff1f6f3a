include = "signoff/mpa_partition.limits.toml"
design = "designs/mpa_partition.json"

[files]
synth = "build/mpa_partition/1_synth.v"
odb = "build/mpa_partition/final.odb"
gds = "build/mpa_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mpa_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpa_partition.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_word[1]", "cfg_word[2]", "cfg_word[3]", "cfg_word[4]", "cfg_word[5]", "cfg_word[6]", "cfg_word[7]", "cfg_word[8]", "cfg_word[9]", "cfg_word[10]", "cfg_word[11]", "cfg_word[12]", "cfg_word[13]", "cfg_word[14]", "cfg_word[15]", "cfg_word[16]", "cfg_word[17]", "cfg_word[18]", "cfg_word[19]", "cfg_word[20]", "cfg_word[21]", "cfg_word[22]", "cfg_word[23]", "cfg_word[24]", "cfg_word[25]", "cfg_word[26]", "cfg_word[27]", "cfg_word[28]", "cfg_word[29]", "cfg_word[30]", "cfg_word[31]"]
reason = "bits 31:1 of the partition configuration word are reserved in the base revision, and the respin reads bit 1 through a spare flop"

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
