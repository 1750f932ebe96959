set design tcu_tile
set macros {}

# FLOORPLAN
set utilization 0.58
set core_margin 1.08
# The core is this many um wider than tall. The specification holds every
# hardened outline within 1.2:1: a core 14.6 um wider than tall gives a tile of
# about 98.3 x 83.7 um (1.17:1) at the starting utilization, whose pin edge
# still takes the 97 um pin span, and the top's four columns and four rows
# under the band still give a die within 1.03:1.
set width_over_height 14.6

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
