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

# The crossings are judged on the final netlist, where the ring node's registers carry their flat
# names (request, shadow) and so does the core's acknowledgement.
[[crossing]]
scheme = "synchroniser"
from = ["request"]
reason = "commit request from the ring node into clk"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge"]
reason = "acknowledgement from the core into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["shadow"]
reason = "the shadow is locked while the request is high, and the core copies it only under the synchronized request"

# BUMPS
# Feed points under each bump's pad, written by flow/top/bumps.tcl (make bumps-top) for the
# 459.216 x 449.010 um floorplan: a bump every 50 um a rail on 16 um pads. Rewrite after a floorplan change.
[power.sources]
VDD = [
    ["M9", 30.240, 25.000],
    ["M9", 19.440, 25.000],
    ["M9", 30.240, 75.000],
    ["M9", 19.440, 75.000],
    ["M9", 30.240, 125.000],
    ["M9", 19.440, 125.000],
    ["M9", 30.240, 175.000],
    ["M9", 19.440, 175.000],
    ["M9", 30.240, 225.000],
    ["M9", 19.440, 225.000],
    ["M9", 30.240, 275.000],
    ["M9", 19.440, 275.000],
    ["M9", 30.240, 325.000],
    ["M9", 19.440, 325.000],
    ["M9", 30.240, 375.000],
    ["M9", 19.440, 375.000],
    ["M9", 30.240, 425.000],
    ["M9", 19.440, 425.000],
    ["M9", 73.440, 25.000],
    ["M9", 73.440, 75.000],
    ["M9", 73.440, 125.000],
    ["M9", 73.440, 175.000],
    ["M9", 73.440, 225.000],
    ["M9", 73.440, 275.000],
    ["M9", 73.440, 325.000],
    ["M9", 73.440, 375.000],
    ["M9", 73.440, 425.000],
    ["M9", 127.440, 25.000],
    ["M9", 127.440, 75.000],
    ["M9", 127.440, 125.000],
    ["M9", 127.440, 175.000],
    ["M9", 127.440, 225.000],
    ["M9", 127.440, 275.000],
    ["M9", 127.440, 325.000],
    ["M9", 127.440, 375.000],
    ["M9", 127.440, 425.000],
    ["M9", 181.440, 25.000],
    ["M9", 170.640, 25.000],
    ["M9", 181.440, 75.000],
    ["M9", 170.640, 75.000],
    ["M9", 181.440, 125.000],
    ["M9", 170.640, 125.000],
    ["M9", 181.440, 175.000],
    ["M9", 170.640, 175.000],
    ["M9", 181.440, 225.000],
    ["M9", 170.640, 225.000],
    ["M9", 181.440, 275.000],
    ["M9", 170.640, 275.000],
    ["M9", 181.440, 325.000],
    ["M9", 170.640, 325.000],
    ["M9", 181.440, 375.000],
    ["M9", 170.640, 375.000],
    ["M9", 181.440, 425.000],
    ["M9", 170.640, 425.000],
    ["M9", 224.640, 25.000],
    ["M9", 224.640, 75.000],
    ["M9", 224.640, 125.000],
    ["M9", 224.640, 175.000],
    ["M9", 224.640, 225.000],
    ["M9", 224.640, 275.000],
    ["M9", 224.640, 325.000],
    ["M9", 224.640, 375.000],
    ["M9", 224.640, 425.000],
    ["M9", 278.640, 25.000],
    ["M9", 267.840, 25.000],
    ["M9", 278.640, 75.000],
    ["M9", 267.840, 75.000],
    ["M9", 278.640, 125.000],
    ["M9", 267.840, 125.000],
    ["M9", 278.640, 175.000],
    ["M9", 267.840, 175.000],
    ["M9", 278.640, 225.000],
    ["M9", 267.840, 225.000],
    ["M9", 278.640, 275.000],
    ["M9", 267.840, 275.000],
    ["M9", 278.640, 325.000],
    ["M9", 267.840, 325.000],
    ["M9", 278.640, 375.000],
    ["M9", 267.840, 375.000],
    ["M9", 278.640, 425.000],
    ["M9", 267.840, 425.000],
    ["M9", 332.640, 25.000],
    ["M9", 321.840, 25.000],
    ["M9", 332.640, 75.000],
    ["M9", 321.840, 75.000],
    ["M9", 332.640, 125.000],
    ["M9", 321.840, 125.000],
    ["M9", 332.640, 175.000],
    ["M9", 321.840, 175.000],
    ["M9", 332.640, 225.000],
    ["M9", 321.840, 225.000],
    ["M9", 332.640, 275.000],
    ["M9", 321.840, 275.000],
    ["M9", 332.640, 325.000],
    ["M9", 321.840, 325.000],
    ["M9", 332.640, 375.000],
    ["M9", 321.840, 375.000],
    ["M9", 332.640, 425.000],
    ["M9", 321.840, 425.000],
    ["M9", 375.840, 25.000],
    ["M9", 375.840, 75.000],
    ["M9", 375.840, 125.000],
    ["M9", 375.840, 175.000],
    ["M9", 375.840, 225.000],
    ["M9", 375.840, 275.000],
    ["M9", 375.840, 325.000],
    ["M9", 375.840, 375.000],
    ["M9", 375.840, 425.000],
    ["M9", 429.840, 25.000],
    ["M9", 419.040, 25.000],
    ["M9", 429.840, 75.000],
    ["M9", 419.040, 75.000],
    ["M9", 429.840, 125.000],
    ["M9", 419.040, 125.000],
    ["M9", 429.840, 175.000],
    ["M9", 419.040, 175.000],
    ["M9", 429.840, 225.000],
    ["M9", 419.040, 225.000],
    ["M9", 429.840, 275.000],
    ["M9", 419.040, 275.000],
    ["M9", 429.840, 325.000],
    ["M9", 419.040, 325.000],
    ["M9", 429.840, 375.000],
    ["M9", 419.040, 375.000],
    ["M9", 429.840, 425.000],
    ["M9", 419.040, 425.000],
]
VSS = [
    ["M9", 57.240, 50.000],
    ["M9", 46.440, 50.000],
    ["M9", 57.240, 100.000],
    ["M9", 46.440, 100.000],
    ["M9", 57.240, 150.000],
    ["M9", 46.440, 150.000],
    ["M9", 57.240, 200.000],
    ["M9", 46.440, 200.000],
    ["M9", 57.240, 250.000],
    ["M9", 46.440, 250.000],
    ["M9", 57.240, 300.000],
    ["M9", 46.440, 300.000],
    ["M9", 57.240, 350.000],
    ["M9", 46.440, 350.000],
    ["M9", 57.240, 400.000],
    ["M9", 46.440, 400.000],
    ["M9", 100.440, 50.000],
    ["M9", 100.440, 100.000],
    ["M9", 100.440, 150.000],
    ["M9", 100.440, 200.000],
    ["M9", 100.440, 250.000],
    ["M9", 100.440, 300.000],
    ["M9", 100.440, 350.000],
    ["M9", 100.440, 400.000],
    ["M9", 154.440, 50.000],
    ["M9", 143.640, 50.000],
    ["M9", 154.440, 100.000],
    ["M9", 143.640, 100.000],
    ["M9", 154.440, 150.000],
    ["M9", 143.640, 150.000],
    ["M9", 154.440, 200.000],
    ["M9", 143.640, 200.000],
    ["M9", 154.440, 250.000],
    ["M9", 143.640, 250.000],
    ["M9", 154.440, 300.000],
    ["M9", 143.640, 300.000],
    ["M9", 154.440, 350.000],
    ["M9", 143.640, 350.000],
    ["M9", 154.440, 400.000],
    ["M9", 143.640, 400.000],
    ["M9", 197.640, 50.000],
    ["M9", 197.640, 100.000],
    ["M9", 197.640, 150.000],
    ["M9", 197.640, 200.000],
    ["M9", 197.640, 250.000],
    ["M9", 197.640, 300.000],
    ["M9", 197.640, 350.000],
    ["M9", 197.640, 400.000],
    ["M9", 251.640, 50.000],
    ["M9", 251.640, 100.000],
    ["M9", 251.640, 150.000],
    ["M9", 251.640, 200.000],
    ["M9", 251.640, 250.000],
    ["M9", 251.640, 300.000],
    ["M9", 251.640, 350.000],
    ["M9", 251.640, 400.000],
    ["M9", 305.640, 50.000],
    ["M9", 294.840, 50.000],
    ["M9", 305.640, 100.000],
    ["M9", 294.840, 100.000],
    ["M9", 305.640, 150.000],
    ["M9", 294.840, 150.000],
    ["M9", 305.640, 200.000],
    ["M9", 294.840, 200.000],
    ["M9", 305.640, 250.000],
    ["M9", 294.840, 250.000],
    ["M9", 305.640, 300.000],
    ["M9", 294.840, 300.000],
    ["M9", 305.640, 350.000],
    ["M9", 294.840, 350.000],
    ["M9", 305.640, 400.000],
    ["M9", 294.840, 400.000],
    ["M9", 348.840, 50.000],
    ["M9", 348.840, 100.000],
    ["M9", 348.840, 150.000],
    ["M9", 348.840, 200.000],
    ["M9", 348.840, 250.000],
    ["M9", 348.840, 300.000],
    ["M9", 348.840, 350.000],
    ["M9", 348.840, 400.000],
    ["M9", 402.840, 50.000],
    ["M9", 392.040, 50.000],
    ["M9", 402.840, 100.000],
    ["M9", 392.040, 100.000],
    ["M9", 402.840, 150.000],
    ["M9", 392.040, 150.000],
    ["M9", 402.840, 200.000],
    ["M9", 392.040, 200.000],
    ["M9", 402.840, 250.000],
    ["M9", 392.040, 250.000],
    ["M9", 402.840, 300.000],
    ["M9", 392.040, 300.000],
    ["M9", 402.840, 350.000],
    ["M9", 392.040, 350.000],
    ["M9", 402.840, 400.000],
    ["M9", 392.040, 400.000],
    ["M9", 456.840, 50.000],
    ["M9", 446.040, 50.000],
    ["M9", 456.840, 100.000],
    ["M9", 446.040, 100.000],
    ["M9", 456.840, 150.000],
    ["M9", 446.040, 150.000],
    ["M9", 456.840, 200.000],
    ["M9", 446.040, 200.000],
    ["M9", 456.840, 250.000],
    ["M9", 446.040, 250.000],
    ["M9", 456.840, 300.000],
    ["M9", 446.040, 300.000],
    ["M9", 456.840, 350.000],
    ["M9", 446.040, 350.000],
    ["M9", 456.840, 400.000],
    ["M9", 446.040, 400.000],
]

# The committed views are the rebuilt ones (views/, written by make views-top and copied by make
# views-commit).
[[rebuilt]]
committed = "views/tcu_top.lef"
built = "build/tcu_top/tcu_top.lef"

[[rebuilt]]
committed = "views/tcu_top_*.lib"
built = "build/tcu_top/tcu_top_*.lib"
