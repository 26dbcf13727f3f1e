include = "signoff/currant_cmp.limits.toml"
design = "designs/currant_cmp.json"
patience = 4

[files]
synth = "build/currant_cmp/results/1_synth.v"
odb = "build/currant_cmp/results/6_final.odb"
gds = "build/currant_cmp/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/currant_cmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/currant_cmp.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "cmp_channel"
lef = "build/cmp_channel/views/cmp_channel.lef"
gds = "build/cmp_channel/results/6_final.gds"
lib = { slow = "build/cmp_channel/views/cmp_channel_slow.lib", fast = "build/cmp_channel/views/cmp_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"
