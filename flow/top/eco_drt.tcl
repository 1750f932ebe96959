source $::env(FLOW_DIR)/top/read.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
# DETAILED ROUTE OF AN ECO STAGE, ONE ATTEMPT
# The stage's script (eco.tcl, eco_fix.tcl) writes its placed and globally routed database; each
# attempt here reads it, or what the attempt before wrote, and routes it in a process of its own
# (see eco_route.tcl). The recipe calls this script again while it exits with eco_retry_code.
set step_out $::env(STEP_OUT)
set tag $::env(ECO_TAG)
set reports $build/reports
set state_file $build/${step_out}.route_state
set retry_db $build/${step_out}_retry.odb
if {[file exists $state_file]} {
    read_db $retry_db
} else {
    read_db $build/${step_out}_placed.odb
}
set block [ord::get_db_block]
set_top_rc

if {[eco_route_attempt $tag $block $reports/${step_out}.drc.rpt $state_file $retry_db] eq "again"} {
    exit $eco_retry_code
}
check_antennas -report_file $reports/${step_out}.antenna.rpt
eco_check_unrouted $tag $block
puts "$tag: [eco_count_markers $block] markers after detailed route"

# Extraction drops the router's patches, so the database is written first.
write_db $build/$step_out.odb
file delete -force $state_file $retry_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$step_out.spef

# TIMING ON THE EXTRACTION
# The port budgets follow the registers' mean clock arrival, so the constraints are read again
# once the extraction is in.
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set_top_dont_use
foreach corner {ss ff} { read_spef -corner $corner $build/$step_out.spef }
read_top_sdc
set_propagated_clock [all_clocks]
puts [format "%s: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps, %d instances" $tag \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] \
    [llength [get_cells *]]]
sta::redirect_file_begin $reports/${step_out}_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
