set design tcu_tile
set macros {}

# FLOORPLAN
set utilization 0.58
set core_margin 1.08
# The top stacks four tiles under a 57 um band and a 10 um channel, so a tile
# 16.75 um wider than tall gives a square die.
set width_over_height 16.75

# PINS
set pin_span 97.0
set pin_layers {M5}
set pin_depth {M5 0.120}
set clock_port clk
set clock_keepout 1.0
set port_order {pix_valid pix_epoch pix_data coef_data mat_we mat_bank mat_index mat_data rst_n scan_en scan_in res_valid res_data scan_out}

# POWER GRID
set strap_pitch 5.4

# SCAN
set scan_enable scan_en
set scan_chains {{clk 0 1 2 3 4 5 6 7}}
set scan_max_length 800
set scan_sync_patterns {}

# PLACEMENT
set place_density 0.70
set setup_margin 10
set slvt_limit 0.28

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
