set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl
source $stage_dir/../common/report.tcl
source $stage_dir/clock.tcl
source $stage_dir/extract.tcl
read_stage $::env(ROUTED_ODB)
set ::clock_tree_built 1
source $stage_dir/../common/constraints.tcl
set_propagated_clock [all_clocks]

# FILL
# The kit's fill and decap cells carry M1 rails only, so they go in after
# detailed routing without new markers. Gaps beside SLVT cells take the
# SLVT fill, so both flavours are offered.
set fill_cells {}
foreach flavour {L SL} {
  foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# OUTPUTS
# Extraction drops the router's patches, so the database and the DEF are
# written first.
write_stage $build_dir/6_final.odb
write_def $build_dir/6_final.def.partial
file rename -force $build_dir/6_final.def.partial $build_dir/6_final.def

# REPORT
extract_routed $build_dir/6_final.spef
report_clock_tree $build_dir/reports/6_final.clock.txt
report_stage 6_final
