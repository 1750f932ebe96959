set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
source $stage_dir/clock.tcl
read_stage $build_dir/4_place.odb
source $stage_dir/../common/constraints.tcl
estimate_parasitics -placement

# CLOCK TREE
# The builder clusters only nets with a few hundred sinks and splits the
# smaller gated nets by area, so some leaves still pass the fanout limit.
# Those are split again below.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
split_clock_fanout $clock_max_fanout
detailed_placement
write_stage $build_dir/5_1_tree.odb

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $stage_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build_dir/reports/5_1_tree.clock.txt

# TIMING REPAIR
# The top reads hold inside the tile 4 to 6 ps worse than the tile alone,
# and routing moves it by a few more, so hold is repaired with margin.
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_clock_tree $build_dir/reports/5_cts.clock.txt
report_stage 5_cts
write_stage $build_dir/5_cts.odb
