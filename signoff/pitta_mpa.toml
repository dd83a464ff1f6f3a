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
report = "build/signoff/partition/report.json"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "the read master counts the beats of each burst instead of reading rlast, and bit 1 of rresp alone tells an error response from a good one"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
         "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_arburst[0]", "axi_arburst[1]"]
reason = "the interface fixes them: reads are 64-byte aligned, at most 8 beats long, 64 bytes a beat (arsize 6) and INCR (arburst 1)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
