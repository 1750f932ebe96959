set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../scan/scan.tcl
read_stage $build_dir/2_pdn.odb

scan_swap $scan_enable
global_connect

write_stage $build_dir/3_scan.odb
