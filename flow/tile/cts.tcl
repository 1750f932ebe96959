set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
read_stage $build_dir/4_place.odb
source $stage_dir/../common/constraints.tcl
estimate_parasitics -placement

# CLOCK TREE
# Leaf clusters stay at 16 sinks, the fanout limit of the tile's nets.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 16 -apply_ndr none
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $stage_dir/../common/constraints.tcl
estimate_parasitics -placement

# TIMING REPAIR
# Hold keeps 6 ps in hand for flat timing across the hierarchy.
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 5_cts
write_stage $build_dir/5_cts.odb
