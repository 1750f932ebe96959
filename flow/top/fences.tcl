# Each record OR link takes its tile's record and the link from the row below, and its output
# runs north on M7. Fenced to their column only, half of the links were placed a row away from
# their tile (91 um on average), and per-tile fences made the placer diverge (GPL-0304). Each OR
# cell is therefore set just above its record pin, so that a column's record bit runs straight
# up, and held there through global placement.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set held_cells {}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_tile"} continue
    set top [[$inst getBBox] yMax]
    foreach iterm [$inst getITerms] {
        if {![string match res_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {$cell eq $inst || ![string match *u_record/* [$cell getName]]} continue
            set row [expr {[llength $held_cells] % 3}]
            $cell setLocation $x [expr {$top + round((1.0 + 0.54 * $row) * $micron)}]
            $cell setPlacementStatus FIRM
            lappend held_cells $cell
        }
    }
}
puts "fences: [llength $held_cells] record OR cells set above their record pins"
