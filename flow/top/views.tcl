source $::env(FLOW_DIR)/common/platform.tcl
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)
read_db $build/6_final.odb

# SUPPLY PINS
# The grid has supply pins only where its M8 and M9 straps meet the die's edge. Each M9 strap is
# added whole to its pin here, so that the shader engine's bumps can land anywhere along it. The
# database is not written back.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $bterm eq ""} { error "no $name port on tcu_top" }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    if {!$straps} { error "$name has no M9 strap" }
    $bpin setPlacementStatus FIRM
    puts "views: $name pin takes $straps M9 straps"
}

# ABSTRACT
# Every routing layer is taken whole as an obstruction over the die, keep-out included, and pins
# as placed.
write_abstract_lef -bloat_occupied_layers $build/tcu_top.lef.partial
file rename -force $build/tcu_top.lef.partial $build/tcu_top.lef
