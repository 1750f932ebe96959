set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
read_stage $build_dir/4_1_gpl.odb
source $stage_dir/../common/constraints.tcl
set_dont_use *_ASAP7_75t_SL
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# LVT first. SLVT is released only if LVT sizing and buffering leave setup
# failing, and its share is reported against the limit. The margin covers
# legalization and the clock tree.
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
if {[sta::worst_slack -max] < $setup_margin} {
  unset_dont_use *_ASAP7_75t_SL
  repair_timing -setup -setup_margin $setup_margin
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_stage 4_place
write_stage $build_dir/4_place.odb
