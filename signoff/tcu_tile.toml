include = "signoff/tcu_tile.limits.toml"
design = "designs/tcu_tile.json"

[files]
synth = "build/tcu_tile/1_synth.v"
odb = "build/tcu_tile/6_final.odb"
gds = "build/tcu_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
