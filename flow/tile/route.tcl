set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
read_stage $build_dir/5_cts.odb
set ::clock_tree_built 1
source $stage_dir/../common/constraints.tcl

# GLOBAL ROUTE
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.3
global_route -guide_file $build_dir/6_route.guide -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement

# DETAILED ROUTE
global_route -guide_file $build_dir/6_route.guide
detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect

write_stage $build_dir/6_route.odb
