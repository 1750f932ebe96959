source $::env(FLOW_DIR)/top/read.tcl
set step_in [expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "4_cts"}]
set step_out [expr {[info exists ::env(STEP_OUT)] ? $::env(STEP_OUT) : "5_1_groute"}]
read_db $build/$step_in.odb
set ::clock_tree_built [expr {$step_in ne "3_place"}]
read_top_sdc
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
set_top_rc
set_top_dont_use
set reports $build/reports

# GLOBAL ROUTE
# M6 carries the horizontal part of every net on the M6 to M7 range, and only in the channels and
# the band, since the tiles take it. With its 10% adjustment the overflow iterations diverged on
# the reshaped tile's floorplan (881,051 after 30 iterations from 176,164 at the start); without
# it the route ended with no overflow after 17, M7 at 37.0%, and setup -16.1 ps on its routes.
set_top_routing_resources
set_global_routing_layer_adjustment M6 0.0
# Over the tiles the global router counts about half of M7's tracks, so its overflow iterations
# pushed the column buses into the channels, on M2 to M5 around the tiles. Routed so, a column
# coefficient net took 740.6 ps to its last tile and setup read -320.1 ps at SS after detailed
# routing. Resistance-aware routing keeps long nets on the upper layers: on the same tree, setup on
# global routes went to -118.9 ps before repair, and the wire demand fell from 2.93 to 2.52 M.
# Every net with pins on both sides of a tile takes the M6 to M7 range (see global_route_top in
# read.tcl). The 864 record links from the top row's channels to the column registers cross no
# tile and route freely: with them on the range as well, the first clean build's global route
# ended its 30 iterations with an overflow of 884,101 (M6 demand 749,421 against 189,548 on
# top-route-8's tree without them) and setup -150.5 ps on its routes.
global_route_top [tile_crossing_nets] -congestion_report_file $reports/${step_out}_congestion.rpt -allow_congestion -verbose \
    -resistance_aware -congestion_iterations [expr {[info exists ::env(GRT_ITERATIONS)] ? $::env(GRT_ITERATIONS) : 30}]

# No timing repair here. On global-route parasitics every repeater that repair sets has the router
# route its nets again: repair of wires over 100 um had set no repeater after 17 minutes, and
# without that limit the router stopped on a record link's net (GRT-0183, heap underflow in 3D
# maze routing) after 54 minutes of global routing. In top-route-4 the repair here read -54.1 ps,
# and the extracted detailed routes -181.6 ps, so it foresaw little. Setup and hold are repaired
# on the extracted detailed routes instead, in the ECO stage.

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/${step_out}_setup_ss.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ss -path_delay max -group_path_count 200 -format end
sta::redirect_file_end
puts [format "global route: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

write_db $build/$step_out.odb
write_guides $build/$step_out.guide

# Not a single guide may reach M8 or M9.
set ::env(GUIDES) $build/$step_out.guide
source $::env(FLOW_DIR)/top/check_guides.tcl
