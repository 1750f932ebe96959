set pin_depth 0.4

proc bus_bits {name msb {lsb 0}} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} { lappend bits "$name\[$i\]" }
    return $bits
}

# Spreads pins evenly from start to end along one edge, cycling through the layers and
# snapping each pin to its own layer's tracks.
proc place_edge_pins {names edge layers start end} {
    set count [llength $names]
    if {!$count} return
    set step [expr {($end - $start) / $count}]
    set vertical [expr {$edge in {west east}}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
        set origin [um [lindex $tracks 0]]
        set pitch [expr {[um [lindex $tracks 1]] - $origin}]
        set along [expr {$start + ($index + 0.5) * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        switch $edge {
            west  { set location [list 0 $along]; set size [list $::pin_depth $width] }
            east  { set location [list $::die_width $along]; set size [list $::pin_depth $width] }
            south { set location [list $along 0]; set size [list $width $::pin_depth] }
            north { set location [list $along $::die_height]; set size [list $width $::pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

# WEST EDGE
# The ring interface takes the band's north end, the core clock, reset and input stream the rest.
set west_pins [list ring_clk ring_rst_n ring_in_valid {*}[bus_bits ring_in_data 43] \
    clk rst_n in_valid in_ready in_first in_last {*}[bus_bits in_data 255]]
place_edge_pins [lreverse $west_pins] west {M4 M6} [expr {$band_bottom + 1.0}] [expr {$die_height - 1.0}]

# EAST EDGE
# 527 pins below the keep-out, running down beside the first tile row.
set east_pitch 0.072
set east_pins [list ring_out_valid {*}[bus_bits ring_out_data 43] tex_credit tex_valid {*}[bus_bits tex_data 479]]
set east_top [expr {$die_height - $keepout - 1.0}]
place_edge_pins [lreverse $east_pins] east {M4 M6} [expr {$east_top - [llength $east_pins] * $east_pitch}] $east_top

# NORTH EDGE
# The top's chains are stitched in strips of equal flop count from west to east, and both ends of
# each come back to the band's north side. Each chain's pins sit above where its strip will lie,
# outside the banks: the ring chain and chains 0 to 3 west of them, 4 to 6 east of them.
set bank_west [expr {min([lindex $bank_x 0], [lindex $bank_x 1]) - 2.0}]
set bank_east [expr {max([lindex $bank_x 0], [lindex $bank_x 1]) + $bank_width + 2.0}]
set west_scan [list scan_en "scan_in\[7\]" "scan_out\[7\]"]
for {set chain 0} {$chain < 4} {incr chain} { lappend west_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
set east_scan {}
for {set chain 4} {$chain < 7} {incr chain} { lappend east_scan "scan_in\[$chain\]" "scan_out\[$chain\]" }
place_edge_pins $west_scan north {M5} $array_x $bank_west
place_edge_pins $east_scan north {M5} $bank_east [expr {$die_width - $keepout - 1.0}]

# SOUTH EDGE
# Each tile's chains leave under its own column.
set column_scan {}
dict for {index origin} $tile_origins {
    lassign [tile_slot $index] column row
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [expr {8 + 8 * $index + $chain}]
        dict lappend column_scan $column "scan_in\[$port\]" "scan_out\[$port\]"
    }
}
dict for {column names} $column_scan {
    set left [expr {$array_x + $column * $x_pitch}]
    place_edge_pins $names south {M5} [expr {$left + 1.0}] [expr {$left + $tile_width - 1.0}]
}

# Chains of tiles that a smaller array leaves out read 0, and take the south edge's east margin.
set spare_scan {}
for {set index $tiles} {$index < 16} {incr index} {
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [expr {8 + 8 * $index + $chain}]
        lappend spare_scan "scan_in\[$port\]" "scan_out\[$port\]"
    }
}
set array_east [expr {$array_x + 3 * $x_pitch + $tile_width}]
place_edge_pins $spare_scan south {M5} [expr {$array_east + 1.0}] [expr {$die_width - 1.0}]

# every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]" }
