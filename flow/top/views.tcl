source $::env(FLOW_DIR)/common/platform.tcl
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_final.odb

# ABSTRACT
# Every routing layer is taken whole as an obstruction over the die, pins as placed.
write_abstract_lef -bloat_occupied_layers $build/tcu_top.lef.partial
file rename -force $build/tcu_top.lef.partial $build/tcu_top.lef
