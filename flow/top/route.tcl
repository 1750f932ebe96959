source $::env(FLOW_DIR)/top/read.tcl
read_db $build/5_1_groute.odb
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set_top_rc
set reports $build/reports

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route.antenna.rpt

set markers 0
foreach category [[ord::get_db_block] getMarkerCategories] {
    foreach sub [$category getMarkerCategories] { incr markers [llength [$sub getMarkers]] }
    incr markers [llength [$category getMarkers]]
}
puts "detailed route: $markers markers"

# Extraction drops the router's patches, so the database is written first.
write_db $build/5_2_route.odb
write_def $build/5_2_route.def

# TIMING ON EXTRACTED WIRES
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_2_route.spef
foreach corner {ss ff} { read_spef -corner $corner $build/5_2_route.spef }
puts [format "detailed route: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
sta::redirect_file_begin $reports/5_2_route_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end
