source $::env(FLOW_DIR)/top/read.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
# LAST VIOLATIONS ON THE ROUTED ECO
# After the ECO and threshold-voltage stages of top-route-8, sign-off found 27 pins over the slew
# limit at SS, all in the band (weak drivers such as AND3x1 and AO21x2 on 200 to 270 um routes
# whose placement estimates had passed), and six hold endpoints at FF missing by up to 8.4 ps
# (three ring registers behind ring_in_data, three scan or data hops in the band). The ECO's
# repair had not seen the slew misses, since it estimates the wires of the nets that it examines.
# Here the extraction's own figures are taken: each net with a load over the slew limit at SS
# gets a strong buffer beside its driver that takes every load, and hold is repaired with delay
# cells. Only the new cells move; the nets that they touch are routed again incrementally, and
# every other wire stays.
set step_in [expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "5_3_eco"}]
set step_out [expr {[info exists ::env(STEP_OUT)] ? $::env(STEP_OUT) : "5_4_fix"}]
open_routed $step_in
set reports $build/reports
set block [ord::get_db_block]

proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps, %d slew misses, %d capacitance misses at SS" $name \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] \
        [llength [slew_pins]] [llength [slew_pins -max_capacitance]]]
}

# Pins over the slew limit (load pins) or the capacitance limit (driver pins) at SS, from the
# checker's own report
proc slew_pins {{check -max_slew}} {
    sta::redirect_string_begin
    report_check_types $check -corner ss -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}

report_step "routed"
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

# TILE INPUT SLEW
# The tile's views take each input arc at the slew of a BUFx4 driver (13 ps), so a slow edge at a
# tile pin costs delay that only flat timing sees. On top-route-8 a scan input reached tile 11 with
# 278 ps at SS, its input buffer inside the tile took 67.5 ps longer than the view says, and flat
# timing missed setup there by 54.1 ps where sign-off read +19.7 ps. A tile input over 100 ps at SS
# that is its net's only load gets a repeater. The column buses' slow pins lie beside their
# drivers, on nets with several tiles, where a repeater would only add its own delay.
# Where the pin lies on the tile's north edge and its driver south of the tile, the repeater goes
# 3 um north of the pin: the net from the driver then has pins on both sides of the tile and takes
# the M6 to M7 range (tile_crossing_nets), and the repeater's own net is a few microns long. Set
# halfway along an L from the driver instead, on the first clean build's top, the repeater's net
# to g_tile[10]'s scan_in[3] ran 84 um up the vertical channel on M3 and 38 um on M4 (4.6 kOhm),
# since a net that ends on a tile's own north-edge pin does not cross it, and reached the pin with
# 184.8 ps at SS; flat timing missed setup there by 12.5 ps where the top's views read +37.9 ps.
# Elsewhere the repeater stays halfway along the L.
set tile_pin_limit 100
set north_offset 3.0
set dbu [$block getDbUnitsPerMicron]
set repeated 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tcu_tile"] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $tile_pin_limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { incr loads } }
    if {$loads != 1} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x0 y0
    } elseif {[llength [$net getBTerms]]} {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x0 y0
    } else {
        error "fix: no driver on [$net getName] for [get_full_name $pin]"
    }
    lassign [$iterm getAvgXY] found x1 y1
    set tile_box [[$iterm getInst] getBBox]
    set run [expr {abs($x1 - $x0)}]
    set half [expr {($run + abs($y1 - $y0)) / 2.0}]
    if {$y1 >= [$tile_box yMax] - $dbu && $y0 < [$tile_box yMin]} {
        set x $x1
        set y [expr {[$tile_box yMax] + round($north_offset * $dbu)}]
        set half [expr {$run + abs($y - $y0)}]
    } elseif {$half <= $run} {
        set x [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * $half)}]
        set y $y0
    } else {
        set x $x1
        set y [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * ($half - $run))}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] tile_pin_repeater_$repeated]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set feed [odb::dbNet_create $block tile_pin_repeated_$repeated]
    $iterm disconnect
    $iterm connect $feed
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $feed
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts [format "fix: %s %.1f ps at SS, repeater %.1f um along %s" [get_full_name $pin] $slew [expr {$half / $dbu}] [$net getName]]
    incr repeated
}
puts "fix: $repeated tile inputs over $tile_pin_limit ps at SS repeated"
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/$step_in.spef }

# SLEW AND CAPACITANCE
# The buffers go in before the global route, which then routes their nets afresh, and before the
# parasitics are read again (set after, edits left the estimator in a state that repair refused,
# EST-0104, in the ECO stage). A driver over its capacitance limit is buffered the same way: on the
# first clean build's top, _28249_ (AOI21x1) drove coef[37] over 91 um with 26.26 fF against its
# 23.04 fF after the reroutes, which no stage after the ECO's repair looked at.
set buffered {}
foreach pin [concat [slew_pins] [slew_pins -max_capacitance]] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]]
    if {$net eq "NULL"} { error "fix: no net for $pin" }
    if {[$net getSigType] ne "SIGNAL" || [dict exists $buffered [$net getName]]} continue
    if {[$net getFirstOutput] eq "NULL"} { error "fix: no driver on [$net getName] for $pin" }
    dict set buffered [$net getName] $net
}
set added 0
dict for {name net} $buffered {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] slew_buffer_$added]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed [odb::dbNet_create $block slew_buffered_$added]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $feed
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $feed
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $feed
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr added
}
puts "fix: $added nets with slew or capacitance misses buffered at their drivers"
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/$step_in.spef }
report_step "buffered"

# The resizer's edits reach the global router through its callbacks, which need its grid (see
# eco.tcl): the global route takes the routed nets' guides from their wires and routes the
# buffers' nets afresh, and the incremental route takes what the hold repair and the legalizer
# change.
set_top_routing_resources
set_global_routing_layer_adjustment M6 0.0
global_route_top [tile_crossing_nets] -allow_congestion -resistance_aware -congestion_iterations 30
global_route -start_incremental

# HOLD
# The global route leaves its own route estimates on the nets: on top-route-8 the first run of
# this stage then read setup +101.3 ps and hold +8.0 ps after the repair, where the extraction
# read +4.5 ps and -8.1 ps. The extraction is read again for the repair; the buffered nets keep
# the estimates of their new wires.
foreach corner {ss ff} { read_spef -corner $corner $build/$step_in.spef }
report_step "extraction"

# SETUP BY SIZING
# The last setup misses are the collector's tex_data paths to their output budget (clean_build_2
# at a571cf1 and db9a1db: -5.5 ps at SS on tex_data[51], -0.7 ps on tex_data[4], every cell on them
# SLVT already, so the threshold-voltage stage that follows has nothing left to swap). Cells on
# paths under the margin are sized, without new buffers; a cell that changes its footprint is
# placed and routed again like the new ones below.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_buffering
report_step "sized"
repair_hold_with_delay_cells -hold_margin 10 -allow_setup_violations -max_buffer_percent 1
report_step "repaired"

# DELAY CELLS THAT BREAK SETUP
# The repair may break setup for hold (the ring's paths need about 100 ps at FF), and it sets a
# delay cell where the hold path's driver is, for every load behind it. On clean_build_2 it set one
# HB4xp67 behind the in_last port, whose only load is the wire buffer that feeds the whole
# in_last tree, for the hold of beat_last and u_input.expect_q[0] (17 ps short without it): the
# operand clock gate's enable behind the same tree then read -116.3 ps here and -100.9 ps routed.
# A new delay cell whose output misses setup at SS is taken out again, and hold is repaired a
# second time without breaking setup, which sets the delay at a driver nearer the register,
# for the loads that need it.
proc remove_delay_cell {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} { error "fix: [$inst getName] drives a port" }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    return $input
}
set reopened {}
set taken_out 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} continue
    set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
    if {![string is double -strict $slack] || $slack >= 0} continue
    puts [format "fix: %s (%s) takes out setup to %.1f ps at SS, removed" [$inst getName] [[$inst getMaster] getName] $slack]
    set net [remove_delay_cell $inst]
    dict set reopened [$net getName] $net
    incr taken_out
}
puts "fix: $taken_out delay cells that broke setup removed"
if {$taken_out} {
    foreach corner {ss ff} { read_spef -corner $corner $build/$step_in.spef }
    repair_hold_with_delay_cells -hold_margin 10 -max_buffer_percent 1
    report_step "repaired again"
}
if {[info exists ::env(ECO_DRY)]} { exit }

# PLACEMENT OF THE NEW CELLS
proc footprint {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }
set changed {}
set locked {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [footprint [dict get $before $name]] ne [footprint [[$inst getMaster] getName]]} {
        lappend changed $inst
        incr resized
    } elseif {[dict exists $before $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend changed $inst
    }
}
puts "fix: $resized cells sized to another footprint"
eco_legalize $changed
foreach inst $locked { $inst setPlacementStatus PLACED }

# INCREMENTAL ROUTING
# The nets on the new cells lose their wires; every other net keeps its wires.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
# The drivers' nets of removed delay cells lost their wires above.
dict for {name net} $reopened {
    if {[$block findNet $name] ne "NULL"} { dict set nets $name $net }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "fix: %d new cells, %d nets to route again" [llength $changed] [dict size $nets]]
global_connect
global_route_top [tile_crossing_nets] -end_incremental
# The placed and globally routed database: the detailed route runs on it in processes of its own
# (eco_drt.tcl), and a route that does not settle can be read from it.
file delete -force $build/${step_out}.route_state $build/${step_out}_retry.odb
write_db $build/${step_out}_placed.odb
