source $::env(FLOW_DIR)/top/read.tcl
read_top_lefs

read_verilog $::env(TOP_NETLIST)
link_design tcu_top
set ::scan_enable_free 1
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# FLOORPLAN PARAMETERS (um)
set tiles $::env(TILES)
set channel [expr {[info exists ::env(TOP_CHANNEL)] ? $::env(TOP_CHANNEL) : 10.0}]
set band_height 57.0
set west_margin 15.0
set east_margin 15.0
set south_margin 10.0
set core_margin 0.54
set keepout 40.0
set bank_gap 24.0
set macro_halo 2.0

# Tiles and banks go on a grid that keeps them on sites and on the M4 to M7 tracks, which the
# tile's M5 pins and M6 supply pins need. Rows would need 8.64 um as well, which would widen
# the channels past 12 um, so the tiles sit off the rows and the rows are cut around them.
set row_height 0.27
set x_grid 0.432
set y_grid 0.192
proc snap {value grid} { expr {round($value / $grid) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# ARRAY
set tile_master [[ord::get_db] findMaster tcu_tile]
set bank_master [[ord::get_db] findMaster fakeram7_64x256]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

if {$tiles % 2 || $tiles < 12 || $tiles > 16} { error "TILES must be 12, 14 or 16, not $tiles" }
set pairs [expr {$tiles / 2}]
set west_rows [expr {($pairs + 1) / 2}]

# Tile 2p takes pixel A and 2p + 1 pixel B. Pairs fill the western columns first, north to south.
proc tile_slot {index} {
    set pair [expr {$index / 2}]
    if {$pair < $::west_rows} {
        return [list [expr {$index % 2}] $pair]
    }
    return [list [expr {2 + $index % 2}] [expr {$pair - $::west_rows}]]
}

# Tile pitches are rounded up to the grid, so no channel comes out below its width.
set x_pitch [snap_up [expr {$tile_width + $channel}] $x_grid]
set y_pitch [snap_up [expr {$tile_height + $channel}] $y_grid]
set array_x [snap_up $west_margin $x_grid]
set array_y [snap_up $south_margin $y_grid]
set array_top [expr {$array_y + ($west_rows - 1) * $y_pitch + $tile_height}]
set die_width [snap_up [expr {$array_x + 3 * $x_pitch + $tile_width + $east_margin}] $x_grid]
set die_height [snap_up [expr {$array_top + $channel + $band_height}] $row_height]
# The band takes what rounding the die to rows adds, so the channel below it stays as asked.
set band_bottom [expr {$array_top + $channel}]
set band_height [expr {$die_height - $band_bottom}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# TILES
set tile_instances {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_tile"} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} { error "no tile index in [$inst getName]" }
    dict set tile_instances [scan $index %d] $inst
}
if {[dict size $tile_instances] != $tiles} { error "netlist has [dict size $tile_instances] tiles, TILES is $tiles" }

# Every tile is placed R0, so that a column's shared input buses meet each of its tiles at the
# same x. The column's records run north as one ORed bus.
set tile_origins {}
dict for {index inst} $tile_instances {
    lassign [tile_slot $index] column row
    set x [expr {$array_x + $column * $x_pitch}]
    set y [expr {$array_y + ($west_rows - 1 - $row) * $y_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set tile_origins $index [list $x $y]
}

# The eastern column's pins reach under the keep-out's x range, so its trunk leaves the band through
# the strip below the keep-out, which must be at least a channel tall.
set strip [expr {$band_height - $keepout}]
if {$strip < $channel} {
    error [format "band leaves %.1f um below the keep-out, less than a %.1f um channel" $strip $channel]
}

# BANKS
# Bank 0 is mirrored so that both pin edges face the registers between the banks. Both sit
# against the north edge, which leaves the band's south strip to the east-west wiring.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend banks $inst }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 2} { error "expected two fakeram7_64x256 instances, found [llength $banks]" }
set bank_y [expr {floor(($die_height - $core_margin - $bank_height) / $y_grid) * $y_grid}]
set bank_x [list [snap [expr {$die_width / 2 - $bank_gap / 2 - $bank_width}] $x_grid] [snap [expr {$die_width / 2 + $bank_gap / 2}] $x_grid]]
foreach inst $banks x $bank_x orientation {MY R0} {
    place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# VERTICAL CHANNELS
# Cells between the columns pull the band's wiring sideways over the tiles, where no horizontal
# layer is free. In the first routed placement 3,811 cells sat there (432 of them tex_data
# registers and 1,642 repeaters), and the overflow lay across the whole first row. The channels
# between columns are kept free of cells beside the tiles.
# Only the stretches beside the tiles are blocked, so the channel crossings keep their rows.
set column_edges [lsort -unique -integer [lmap inst [dict values $tile_instances] {[$inst getBBox] xMin}]]
set row_spans [lsort -unique -index 0 -integer [lmap inst [dict values $tile_instances] {
    list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]]
set column_gaps {}
foreach left [lrange $column_edges 0 end-1] right [lrange $column_edges 1 end] {
    set low [expr {$left + [dbu $tile_width]}]
    foreach span $row_spans {
        lassign $span bottom top
        lappend column_gaps [list $low $bottom $right $top]
        odb::dbBlockage_create $block $low $bottom $right $top
    }
}

# KEEP-OUT
# Placement and routing are barred through M7 in the northeast corner. M8 and M9 may cross it.
set keepout_box [list [dbu [expr {$die_width - $keepout}]] [dbu [expr {$die_height - $keepout}]] [dbu $die_width] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# cut_rows ignores blockages, so rows are shortened by hand to end a halo short of the keep-out
set row_end [expr {[lindex $keepout_box 0] - [dbu $macro_halo]}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= $row_end} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set sites [expr {($row_end - $x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
}

# PINS
source $::env(FLOW_DIR)/top/pins.tcl

# ROWS AND TAPS
# The row pieces that cut_rows leaves between the columns are removed too, so that no tap or
# legalized cell lands under the channels' blockages.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach gap $column_gaps {
        lassign $gap low bottom high top
        if {[$box xMin] >= $low && [$box xMax] <= $high && [$box yMax] > $bottom && [$box yMin] < $top} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed row pieces removed between the columns"

# The grid keeps its M5 straps 3 um clear of the tiles' pins (the pin strips in the grid below), so
# a cell in that strip would draw its current along the M1 and M2 rails alone, from the strip's
# ends: sign-off read a static drop of 17.5% on VDD and 20.3% on VSS at the record links placed
# there. The rows are cut across each strip, and no cell or tap is placed in it.
# The first M1 and M2 rail above a strip gets no via either: the straps start at the first rail
# that a via fits on, 3.3 um (VSS) and 3.6 um (VDD) above the pins. On top-route-6 sign-off read its worst VDD drop
# (2.29%) on that rail, at a record link above tile 7, so the cut reaches 3.3 um.
# A bank's halo ends just above a VSS rail, and the grid sets no via on a rail that touches the
# halo: sign-off read its worst VSS drop (2.99%) on that rail under bank 0, at a clock leaf
# buffer. The row below each bank's halo is cut too.
set bank_strips {}
foreach inst $banks {
    set box [$inst getBBox]
    lappend bank_strips [list [expr {[$box xMin] - [dbu $macro_halo]}] [expr {[$box yMin] - [dbu [expr {$macro_halo + 0.1}]]}] \
        [expr {[$box xMax] + [dbu $macro_halo]}] [$box yMin]]
}
set cut 0
foreach strip [concat [tile_pin_strips 3.3] $bank_strips] {
    lassign $strip strip_low strip_bottom strip_high strip_top
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $strip_bottom || [$box yMin] >= $strip_top || [$box xMax] <= $strip_low || [$box xMin] >= $strip_high} continue
        lassign [$row getOrigin] x y
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set left_sites [expr {($strip_low - $x) / $width}]
        if {$left_sites > 0} { odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $width }
        set right_x [expr {$x + (($strip_high - $x + $width - 1) / $width) * $width}]
        set right_sites [expr {($row_end - $right_x) / $width}]
        if {$right_sites > 0} { odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $width }
        incr cut
    }
}
puts "floorplan: $cut rows cut across the tiles' pin strips and below the banks"
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN SWAP
source $::env(FLOW_DIR)/scan/scan.tcl
scan_swap scan_en
global_connect

# POWER GRID
source $::env(FLOW_DIR)/top/pdn.tcl

# REPORT
set macro_area [expr {$tiles * $tile_width * $tile_height + 2 * $bank_width * $bank_height}]
set cell_area 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}] }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set free_area [expr {$core_area - $macro_area - $keepout * $keepout}]
puts [format "floorplan: die %.3f x %.3f um, band %.1f um, %d tiles of %.2f x %.2f um" $die_width $die_height $band_height $tiles $tile_width $tile_height]
puts [format "floorplan: channels %.3f um between columns, %.3f um between rows, %.3f um below the band" \
    [expr {$x_pitch - $tile_width}] [expr {$y_pitch - $tile_height}] [expr {$band_bottom - $array_top}]]
puts [format "floorplan: cells %.0f um2 in %.0f um2 free of macros and keep-out, %.1f%% utilization" $cell_area $free_area [expr {100 * $cell_area / $free_area}]]
foreach inst $banks { puts "floorplan: [$inst getName] at [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]] [$inst getOrient]" }

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
