# Top settings that the floorplan check reads. The scan chains are stitched in
# place.tcl with the same lists and limit.
set scan_chains {{clk 0 1 2 3 4 5 6} {ring_clk 7}}
set scan_max_length 800
set min_routing_layer M2
set max_routing_layer M7
