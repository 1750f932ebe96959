set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
source $stage_dir/clock.tcl
read_stage $build_dir/5_cts.odb
set ::clock_tree_built 1
source $stage_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals stay on M2 to M6. The adjustment keeps a quarter of each layer's
# tracks for the detailed router, as the kit's own setting does.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build_dir/reports/6_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_1_grt.congestion_repair.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is a no-op today.
repair_antennas -iterations 5
check_antennas -report_file $build_dir/reports/6_1_grt.antenna.txt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_clock_tree $build_dir/reports/6_1_grt.clock.txt
report_stage 6_1_grt
write_stage $build_dir/6_1_grt.odb
