# Tiles return their records on M7 only, so a column's OR tree belongs in that column's own
# channels. Each combinational cell fed by the tiles of one column only is fenced there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set registers {}
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# COLUMNS OF THE TILES
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_tile"} continue
    set box [$inst getBBox]
    dict set tile_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set column_x [lsort -integer -unique [lmap box [dict values $tile_boxes] {lindex $box 0}]]
set row_y [lsort -integer -unique [lmap box [dict values $tile_boxes] {lindex $box 1}]]
if {[llength $column_x] != 4} { error "tiles fall into [llength $column_x] columns, not 4" }
set tile_master [[ord::get_db] findMaster tcu_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set column_gap [expr {[lindex $column_x 1] - [lindex $column_x 0] - $tile_width}]
set row_gap [expr {[llength $row_y] > 1 ? [lindex $row_y 1] - [lindex $row_y 0] - $tile_height : $column_gap}]

set tile_columns {}
set column_boxes {}
dict for {name box} $tile_boxes {
    set column [lsearch -exact $column_x [lindex $box 0]]
    dict set tile_columns $name $column
    dict lappend column_boxes $column $box
}
set columns {0 1 2 3}

# FAN-OUT OF EACH COLUMN
# Walks forward from the tiles' outputs through combinational cells and stops at registers,
# ports and macros.
set reached {}
dict for {tile column} $tile_columns {
    set front {}
    foreach iterm [[$block findInst $tile] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
    set seen {}
    while {[llength $front]} {
        set net [lindex $front end]
        set front [lrange $front 0 end-1]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[[$inst getMaster] isBlock] || [dict exists $registers $name]} continue
            dict set reached $name $column 1
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
            }
        }
    }
}

# FENCES
# A column's fence is the channel strip above each of its tiles, the width of the tile and
# half of each neighbouring channel.
set fenced 0
foreach column $columns {
    set region [odb::dbRegion_create $block column_$column]
    $region setRegionType INCLUSIVE
    foreach box [dict get $column_boxes $column] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {$x0 - $column_gap / 2}] $y1 [expr {$x1 + $column_gap / 2}] [expr {$y1 + $row_gap}]
    }
    set group [odb::dbGroup_create $region column_$column]
    dict for {name hits} $reached {
        if {[dict size $hits] == 1 && [dict exists $hits $column]} {
            $group addInst [$block findInst $name]
            incr fenced
        }
    }
}
puts "fences: $fenced cells fenced to their column, [expr {[dict size $reached] - $fenced}] fed by more than one column left free"
