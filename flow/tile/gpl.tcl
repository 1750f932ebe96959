set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../scan/scan.tcl
read_stage $build_dir/3_scan.odb
source $stage_dir/../common/constraints.tcl

# LVT only until timing repair
set_dont_use *_ASAP7_75t_SL

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
global_connect

# SCAN CHAINS
scan_stitch $scan_chains $scan_max_length $scan_sync_patterns $build_dir/reports/scan_chains.txt
puts [read [open $build_dir/reports/scan_chains.txt]]

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1

write_stage $build_dir/4_1_gpl.odb
