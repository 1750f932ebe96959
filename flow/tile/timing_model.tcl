set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
set corner $::env(CORNER)
source $stage_dir/../common/platform.tcl
set_thread_count $::env(THREADS)

# ONE CORNER
# With two corners in one session the fast view takes the slow
# clock-to-output, which hides hold at the top, so every view is written in
# a session of its own.
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner {LVT SLVT}] { read_liberty $lib }
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The views SDC has no driving cell on the clock port, because the model
# would count it into every arc. The measuring session reads a copy whose
# budgets count from the clock port (scripts/view_derate.tcl).
set ::clock_tree_built 1
if {$::env(VIEW_STEP) eq "measure"} {
    read_sdc $::env(MEASURE_SDC)
    set_propagated_clock [all_clocks]
    source $stage_dir/../../scripts/view_derate.tcl
    file mkdir $build_dir/views_raw
    view_derate_measure $build_dir/views_raw/tcu_tile_$corner.derate.csv
} else {
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name tcu_tile_$corner $build_dir/tcu_tile_$corner.lib.partial
    file mkdir $build_dir/views_raw
    file rename -force $build_dir/tcu_tile_$corner.lib.partial $build_dir/views_raw/tcu_tile_$corner.lib
    report_checks -path_delay min_max -digits 1 -format summary
}
