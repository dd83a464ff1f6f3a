include = "signoff/pitta_mpa.limits.toml"
design = "design.json"

[files]
synth = "build/pitta_mpa/1_synth.v"
odb = "build/pitta_mpa/final.odb"
gds = "build/pitta_mpa/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pitta_mpa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pitta_mpa.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "mpa_partition"
lef = "build/views/mpa_partition.lef"
gds = "build/mpa_partition/final.gds"
lib = { slow = "build/views/mpa_partition_slow.lib", fast = "build/views/mpa_partition_fast.lib", typical = "build/views/mpa_partition_typical.lib" }

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "the read master counts the beats of each burst instead of reading rlast, and bit 1 of rresp alone tells an error response from a good one"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
