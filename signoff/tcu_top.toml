include = "signoff/tcu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tcu_top/1_synth.v"
odb = "build/tcu_top/6_final.odb"
gds = "build/tcu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_top.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "tcu_tile"
lef = "build/tcu_tile/tcu_tile.lef"
gds = "build/tcu_tile/6_final.gds"
lib = { slow = "build/tcu_tile/tcu_tile_SS.lib", typical = "build/tcu_tile/tcu_tile_TT.lib", fast = "build/tcu_tile/tcu_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets are asynchronous at the pins and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "commit request from the ring node into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_matrix.acknowledge"]
reason = "acknowledgement from the core into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
reason = "the shadow is locked while the request is high, and the core copies it only under the synchronized request"
