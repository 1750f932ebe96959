set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/platform.tcl
set_thread_count $::env(THREADS)
read_db $build_dir/6_final.odb

# ABSTRACT
# Every routing layer of the tile is taken whole as an obstruction, so the
# top routes over the tile on M7 and above only. Pins stay as placed.
write_abstract_lef -bloat_occupied_layers $build_dir/tcu_tile.lef.partial
file rename -force $build_dir/tcu_tile.lef.partial $build_dir/tcu_tile.lef

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]] \
        || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/tcu_tile.v
