include = "signoff/cmp_channel.limits.toml"
design = "designs/cmp_channel.json"

[files]
synth = "build/cmp_channel/results/1_synth.v"
odb = "build/cmp_channel/results/6_final.odb"
gds = "build/cmp_channel/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cmp_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cmp_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after placement"
