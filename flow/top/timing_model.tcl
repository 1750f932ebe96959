source $::env(FLOW_DIR)/common/platform.tcl
set build $::env(TOP_BUILD)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# ONE CORNER
# With two corners in one session the fast view takes the slow clock-to-output, so every view is
# written in a session of its own.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner $::env(TOP_VTS)] [macro_lib fakeram7_64x256] $::env(TILE_LIB)] {
    read_liberty $lib
}
read_db $build/6_final.odb
read_spef $build/6_final.spef

# The views SDC has no driving cell on the clock ports, because the model would count it into
# every arc. The measuring session reads a copy whose budgets count from the clock ports
# (scripts/view_derate.tcl).
set ::clock_tree_built 1
if {$::env(VIEW_STEP) eq "measure"} {
    read_sdc $::env(MEASURE_SDC)
    set_propagated_clock [all_clocks]
    source $::env(FLOW_DIR)/../scripts/view_derate.tcl
    file mkdir $build/views_raw
    view_derate_measure $build/views_raw/tcu_top_$corner.derate.csv
} else {
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name tcu_top_$corner $build/tcu_top_$corner.lib.partial
    file mkdir $build/views_raw
    file rename -force $build/tcu_top_$corner.lib.partial $build/views_raw/tcu_top_$corner.lib
    report_checks -path_delay min_max -digits 1 -format summary
}
