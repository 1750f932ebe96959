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
            $cell setLocation $x [expr {$top + round((3.3 + 0.54 * $row) * $micron)}]
            $cell setPlacementStatus FIRM
            lappend held_cells $cell
        }
    }
}
puts "fences: [llength $held_cells] record OR cells set above their record pins"

# COLUMN REGISTERS
# Each column's record is registered where it leaves the array. Every register behind a first-row
# link, with the reset gate in front of it, is set at the foot of the band above that link, so that
# the column's last link is the few microns across the channel.
set array_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcu_tile"} { set array_top [expr {max($array_top, [[$inst getBBox] yMax])}] }
}
set foot [expr {$array_top + round(($::env(TOP_CHANNEL) + 1.0) * $micron)}]
proc register_behind {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isCore]} continue
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend found [list $inst]
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach path [register_behind [$output getNet] [expr {$depth - 1}]] { lappend found [concat $path [list $inst]] }
            }
        }
    }
    return $found
}
set column_registers 0
foreach link $held_cells {
    lassign [$link getLocation] x y
    if {$y < $array_top || $y >= $foot} continue
    set output [$link findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach path [register_behind [$output getNet] 2] {
        set row [expr {$column_registers % 10}]
        foreach cell $path {
            if {[$cell getPlacementStatus] eq "FIRM"} continue
            $cell setLocation $x [expr {$foot + round(0.54 * $row * $micron)}]
            $cell setPlacementStatus FIRM
            lappend held_cells $cell
        }
        incr column_registers
    }
}
puts "fences: $column_registers column registers set at the foot of the band above their links"

# COLUMN HEADS
# Each column's shared input buses leave registers in the band. Left to the placer, the
# coefficient registers gathered beside the banks, and 640 bus wires fanned out sideways under
# them, in the 10 um that the banks leave of the band (44,361 units of overflow there). Each
# column register and its output inverter are set at the foot of the band above their first-row
# pin, so that the buses run straight down and the fan-out happens in the band.
set array_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcu_tile"} { set array_top [expr {max($array_top, [[$inst getBBox] yMax])}] }
}
set foot [expr {$array_top + round(($::env(TOP_CHANNEL) + 1.0) * $micron)}]
set heads 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_tile" || [[$inst getBBox] yMax] != $array_top} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(pix_data|pix_epoch|coef_data|mat_)} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set cells [list [$driver getInst]]
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
            lappend cells [[[$input getNet] getFirstOutput] getInst]
        }
        lassign [$iterm getAvgXY] found x y
        set row [expr {$heads % 4}]
        foreach cell $cells {
            if {[$cell getPlacementStatus] eq "FIRM"} continue
            $cell setLocation $x [expr {$foot + round(0.54 * $row * $micron)}]
            $cell setPlacementStatus FIRM
            lappend held_cells $cell
            incr row 4
        }
        incr heads
    }
}
puts "fences: $heads column bus drivers set at the foot of the band"
