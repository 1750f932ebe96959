# Each record OR link takes its tile's record and the link from the row below, and its output
# runs north on M7. Fenced to its column only, half of the links were placed a row away from
# their tile (91 um on average), and their tile's record crossed a tile to reach them. Each link
# is fenced to the channel strip above its own tile.

set block [ord::get_db_block]
set strip [expr {round(11.0 * [$block getDbUnitsPerMicron])}]

set fenced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_tile"} continue
    if {![regexp {^g_tile\\\[(\d+)\\\]\.u_tile$} [$inst getName] -> tile]} { error "unexpected tile name [$inst getName]" }
    set box [$inst getBBox]
    set region [odb::dbRegion_create $block record_$tile]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $strip}]
    set group [odb::dbGroup_create $region record_$tile]
    set prefix "g_tile\\\[$tile\\\].u_record/"
    foreach cell [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$cell getName]]} {
            $group addInst $cell
            incr fenced
        }
    }
}
puts "fences: $fenced record OR cells fenced to the strips above their tiles"
