# Tile settings that break three targets: chains over 800 flops, a routing
# layer above M6 and the wrong starting utilization. The floorplan check must
# fail on each.
set utilization 0.62
set pin_layers {M5}
set clock_port clk
set scan_chains {{clk 0 1 2 3 4 5 6 7}}
set scan_max_length 900
set min_routing_layer M2
set max_routing_layer M7
