# Tile settings that break four targets: chains over 800 flops, a routing
# layer above M6, the wrong starting utilization and a core 25 um wider than
# tall, which gives an outline of about 1.32:1. The floorplan check must fail
# on each.
set utilization 0.62
set core_margin 1.08
set width_over_height 25.0
set pin_layers {M5}
set clock_port clk
set scan_chains {{clk 0 1 2 3 4 5 6 7}}
set scan_max_length 900
set min_routing_layer M2
set max_routing_layer M7
