# Top settings that break two targets: chains over 800 flops and a routing
# layer above M7. The top's floorplan check must fail on each.
set scan_chains {{clk 0 1 2 3 4 5 6} {ring_clk 7}}
set scan_max_length 900
set min_routing_layer M2
set max_routing_layer M8
