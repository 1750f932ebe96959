source $::env(FLOW_DIR)/top/read.tcl
read_db $build/5_2_route.odb
set reports $build/reports

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d standard cells of %.1f um2 before fill" $cells $area]

# FILL
# The kit's fill and decap cells carry M1 rails only, so they go in after detailed routing
# without new markers.
set fill_cells {}
foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${name}_ASAP7_75t_L }
filler_placement $fill_cells
check_placement -verbose
global_connect

# OUTPUTS
write_db $build/6_final.odb.partial
file rename -force $build/6_final.odb.partial $build/6_final.odb
write_def $build/6_final.def.partial
file rename -force $build/6_final.def.partial $build/6_final.def
write_verilog $build/6_final.v

