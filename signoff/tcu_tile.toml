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

# The band's register and the top's wiring take 600 ps of each cycle on both
# sides of the tile, which leaves 315 ps inside for the port-to-register paths.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The tile's own bench judges res_valid, res_data and the matrix port at the tile's pins, which
# the top's bench cannot reach.
[[extra_bench]]
top = "tcu_tile_tb"
files = ["tb/tcu_tile_tb.sv"]
plusargs = ["+test=stream", "+test=resets", "+test=matrix"]

# The committed views are the rebuilt ones (views/, written by make views-tile and copied by make
# views-commit).
[[rebuilt]]
committed = "views/tcu_tile.lef"
built = "build/tcu_tile/tcu_tile.lef"

[[rebuilt]]
committed = "views/tcu_tile_*.lib"
built = "build/tcu_tile/tcu_tile_*.lib"
