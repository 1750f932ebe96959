source $::env(FLOW_DIR)/top/read.tcl
read_db $build/3_place.odb
set ::scan_enable_free 1
read_sdc $::env(TOP_SDC)
set_top_rc
set reports $build/reports

# GLOBAL ROUTE
# Signals use M2 to M7. The tiles' obstructions leave only M7 over them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# The clock is not built yet, so its net is left out.
global_route -congestion_report_file $reports/4_groute_congestion.rpt -allow_congestion -verbose \
    -congestion_iterations 10 -skip_large_fanout_nets 500

# TIMING ON ROUTE ESTIMATES
estimate_parasitics -global_routing
sta::redirect_file_begin $reports/4_groute_setup_ss.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ss -path_delay max -group_path_count 200 -format end
sta::redirect_file_end
puts [format "global route: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]

write_db $build/4_groute.odb
write_guides $build/4_groute.guide
