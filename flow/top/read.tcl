source $::env(FLOW_DIR)/common/platform.tcl
set platform $platform_dir
set build $::env(TOP_BUILD)
set bank_lib $lib_dir/fakeram7_64x256.lib
set bank_lef $lef_dir/fakeram7_64x256.lef
set_thread_count $::env(THREADS)

# LIBRARIES
# Setup is judged at SS and hold at FF, so only those two corners are loaded.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach lib [concat [corner_libs $tag $::env(TOP_VTS)] $bank_lib] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
source $platform/liberty_suppressions.tcl

proc read_top_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::bank_lef] { read_lef $lef }
    read_lef $::env(TILE_LEF)
}

proc set_top_dont_use {} {
    set_dont_use $::dont_use_cells
}

proc set_top_rc {} {
    uplevel #0 [list source $::env(FLOW_DIR)/common/rc.tcl]
    # M8 and M9 carry only the grid, and the platform leaves them without resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}
