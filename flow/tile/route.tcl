set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
source $stage_dir/clock.tcl
source $stage_dir/extract.tcl
read_stage $build_dir/6_1_grt.odb
set ::clock_tree_built 1
source $stage_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]

# DETAILED ROUTE
detailed_route -output_drc $build_dir/reports/6_2_route.drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/6_2_route.antenna.txt
set markers [count_route_markers $build_dir/reports/6_2_route.markers.txt]

# Extraction drops the router's patches, so the database is written first.
write_stage $build_dir/6_2_route.odb

# REPORT
extract_routed $build_dir/6_2_route.spef
report_clock_tree $build_dir/reports/6_2_route.clock.txt
report_stage 6_2_route
puts [read [open $build_dir/reports/6_2_route.markers.txt]]
if {$markers > 0} { puts "WARNING: $markers router markers left" }
