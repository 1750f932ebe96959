source $::env(FLOW_DIR)/top/read.tcl
source $::env(FLOW_DIR)/top/clock.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
set step_in [expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "5_2_route"}]
set step_out [expr {[info exists ::env(STEP_OUT)] ? $::env(STEP_OUT) : "5_3_1_repair"}]

# ECO ON THE ROUTED DATABASE
# Timing is read on the extraction of the routed layout. Repair then works on those wires, and
# estimates only the nets that it builds or changes, from placement. The pixel clock gates' output
# repeaters are set in the tree stage (cts.tcl), so that routing and this repair see them.
open_routed $step_in
set reports $build/reports
set block [ord::get_db_block]

proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps, %d instances" $name \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] \
        [llength [get_cells *]]]
}

# TILE LEAD AFTER ROUTING
# The tree stage sets the tile pins' lead over the registers on placement estimates. Routed, the
# register tree came out later and the tile tree earlier than estimated: on top-route-7 the lead
# was 284.4 ps at SS against the tile's 235.2 ps of insertion, so that the tile scan inputs, whose
# budgets follow the registers, missed setup by 68.0 ps while the tiles' outputs missed hold into
# the column registers by 18.1 ps. The register side's delay chain (align_tile_tree) loses its
# last stages, one a stage's delay of excess lead. Returns the nets whose wires are gone.
proc remove_register_delay {count} {
    set block [ord::get_db_block]
    set opened {}
    for {set i 0} {$i < $count} {incr i} {
        set last ""
        foreach inst [$block getInsts] {
            if {![string match clk_delay_buffer_* [$inst getName]]} continue
            set chained 0
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match clk_delay_buffer_* [[$iterm getInst] getName]] || [string match clk_tile_* [[$iterm getInst] getName]]} { set chained 1 }
            }
            if {!$chained} { set last $inst }
        }
        if {$last eq ""} break
        set input [[$last findITerm A] getNet]
        set output [[$last findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $last} continue
            $iterm disconnect
            $iterm connect $input
        }
        puts "clock: [$last getName] taken out of the register tree's delay chain"
        odb::dbInst_destroy $last
        odb::dbNet_destroy $output
        if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
        lappend opened [$input getName]
    }
    return $opened
}

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

report_step "routed"

# TILE LEAD
# The register side's delay chain loses its last stage while the lead exceeds the tile's insertion
# by more than half a stage. A stage was estimated at 16.7 ps at SS and took about 23 ps on the
# routed wires of top-route-7, where three stages taken out on that estimate left the lead 23.7 ps
# short of the insertion. So each stage goes alone, and the lead and the stage's delay are measured
# again on the extraction; the constraints are read again each time, since the port budgets follow
# the registers' mean arrival.
set insertion [tile_insertion ss]
set stage_delay 23.0
set lead [expr {[mean_arrival registers] - [mean_arrival tiles]}]
set removed 0
while {1} {
    puts [format "clock: tile pins lead the registers by %.1f ps at SS, %.1f ps over the tile's insertion" $lead [expr {$lead - $insertion}]]
    if {$lead - $insertion < 0.5 * $stage_delay || $removed >= 6} break
    if {![llength [remove_register_delay 1]]} break
    incr removed
    read_top_sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner $build/$step_in.spef }
    set measured [expr {[mean_arrival registers] - [mean_arrival tiles]}]
    set stage_delay [expr {max($lead - $measured, 10.0)}]
    puts [format "clock: that stage took %.1f ps" $stage_delay]
    set lead $measured
}
if {$removed} { report_step "realigned" }

# TOP ROW LAG
# The top row's tiles send their results about 15 um to the collector's column registers, the rows
# below them 100 um and more, so on the first clean build's routed database, before the tile lead
# lost its stage, only the top row's outputs missed hold: -17.2 ps at FF from tile 1 (tiles 0, 8
# and 9: -12.6, -8.2 and -5.5 ps), every worst path ending on a column register; after it, 10.8 ps
# against the repair's margin of 10 ps. Repair set 1,069 delay cells, most of them in the strip
# above that row, where the route of the changed nets then kept 2,015 markers. The same
# tiles' outputs had 625 ps of setup slack or more at SS and their inputs 74 ps of hold slack or
# more at FF, while their scan inputs missed setup by up to 33.9 ps at SS; the worst hold paths
# from every other tile end on column registers too, not on the top row. A later clock at the top
# row therefore helps its outputs' hold and its inputs' setup, and costs only margins that can
# spare it. Buffers go one at a time in front of the top row's leaf buffers of the tile tree until
# the row's outputs meet hold by the repair's margin, while the row's inputs keep 30 ps of hold
# and its outputs 100 ps of setup; the timing is read again after each stage, as above. Tried on
# that database (3 threads, dry run): two stages, after which the repair found 350 hold endpoints
# against 1,214 and set 205 delay cells against 1,069, and setup after the repair read -33.3 ps
# (TNS -123 ps) against -83.4 ps (TNS -1,013 ps).
proc top_row_tiles {} {
    set block [ord::get_db_block]
    set top 0
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tcu_tile"} continue
        set top [expr {max($top, [[$inst getBBox] yMax])}]
        lappend tiles $inst
    }
    set row {}
    foreach inst $tiles {
        if {[[$inst getBBox] yMax] == $top} { lappend row $inst }
    }
    return $row
}
# Worst slack in ps over the row's signal pins, at either corner: output hold, output setup and
# input hold
proc top_row_slacks {tiles} {
    set slacks [dict create out_hold {} out_setup {} in_hold {}]
    foreach inst $tiles {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[string match */clk [get_full_name $pin]]} continue
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                dict lappend slacks out_hold [get_property $pin slack_min]
                dict lappend slacks out_setup [get_property $pin slack_max]
            } elseif {$direction eq "input"} {
                dict lappend slacks in_hold [get_property $pin slack_min]
            }
        }
    }
    dict for {key values} $slacks {
        set numbers {}
        foreach value $values {
            if {[string is double -strict $value] && abs($value) < 1e6} { lappend numbers $value }
        }
        if {![llength $numbers]} { error "clock: no $key slack on the top row's tile pins" }
        dict set slacks $key [tcl::mathfunc::min {*}$numbers]
    }
    return $slacks
}
set top_row [top_row_tiles]
set lag_leaves {}
foreach inst $top_row {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    dict set lag_leaves [[$driver getInst] getName] [$driver getInst]
}
set lag_stages 0
while {1} {
    set slacks [top_row_slacks $top_row]
    puts [format "clock: top row after %d lag stages: output hold %.1f ps, output setup %.1f ps, input hold %.1f ps" \
        $lag_stages [dict get $slacks out_hold] [dict get $slacks out_setup] [dict get $slacks in_hold]]
    if {[dict get $slacks out_hold] >= 12.0 || [dict get $slacks in_hold] < 30.0 || [dict get $slacks out_setup] < 100.0 || $lag_stages >= 6} break
    dict for {name leaf} $lag_leaves {
        set input [[$leaf findITerm A] getNet]
        lassign [[$leaf findITerm A] getAvgXY] found x y
        set stage [place_new BUFx12f_ASAP7_75t_L clk_top_row_lag_${lag_stages}_$name [expr {$x - 1000}] $y]
        set lag_net [clock_net clk_top_row_lag_${lag_stages}_$name]
        [$leaf findITerm A] disconnect
        [$leaf findITerm A] connect $lag_net
        [$stage findITerm A] connect $input
        [$stage findITerm Y] connect $lag_net
        if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
    }
    incr lag_stages
    read_top_sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner $build/$step_in.spef }
}
puts "clock: $lag_stages lag stages in front of [dict size $lag_leaves] top-row leaf buffers"
if {$lag_stages} { report_step "lagged" }

# The resizer's edits reach the global router through its database callbacks, which fail until
# the router has a grid (a crash in addDirtyNet on the first cell swap), so the global route is
# run again first, as in its own stage. It takes each routed net's guides from its wires, so the
# nets across the tiles keep the M6 to M7 routes that the global-route stage gave them (see
# global_route_top); without overflow iterations here, the incremental route after the repair was
# still working on the whole design's overflow after 65 minutes (top-route-5).
set_top_routing_resources
set_global_routing_layer_adjustment M6 0.0
set crossing [tile_crossing_nets]
global_route_top $crossing -allow_congestion -resistance_aware -congestion_iterations 30
global_route -start_incremental

# CLOCK LEAVES
# Sign-off allows 60 ps of clock-pin slew at TT. On the extraction of top-route-6 one leaf below
# bank 0 gave its registers 76.1 ps at TT, where placement had estimated less: a
# clock buffer whose loads see more than 60 ps at SS on the extracted wires takes the next size.
strengthen_clock_drivers 60 0

# The worst paths end in long wires to the tiles' pins: a column coefficient net with four tile
# loads took 645.6 ps over 590 um, a scan input 372.6 ps over 375 um of M7. Repair sizes cells and
# mends slew and capacitance; it sets no repeater on a routed wire by its length alone. With
# -max_wire_length 100 on top-route-6 it set 1,309 repeaters on 1,274 nets that had routed longer
# than placement estimated, and routing their new nets gave back what the repair had gained.
# Timing repair sizes cells only: its buffering spent 20 minutes on one endpoint without a gain.
# The reroute moves what the repair was judged on, by up to 34 ps of setup and 14 ps of hold on
# top-route-6, so setup is repaired with a margin of 15 ps and hold with one of 10 ps.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_buffering
repair_hold_with_delay_cells -hold_margin 10 -allow_setup_violations -max_buffer_percent 5

report_step "repaired"
if {[info exists ::env(ECO_DRY)]} { exit }

# Only new and resized cells move: the others are locked while the legalizer runs. A cell that
# only took another threshold voltage keeps its footprint, its pins and its wires.
proc footprint {master} { regsub {_ASAP7_75t_(L|SL|R)$} $master {} }
set changed {}
set locked {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $before $name] && [footprint [dict get $before $name]] eq [footprint $master]} {
        if {[dict get $before $name] ne $master} { incr swapped }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {[[$inst getMaster] getType] eq "CORE"} {
        lappend changed $inst
    }
}
puts "eco: $swapped cells took another threshold voltage in place"
set removed 0
dict for {name master} $before {
    if {[$block findInst $name] eq "NULL"} { incr removed }
}
eco_legalize $changed
foreach inst $locked { $inst setPlacementStatus PLACED }

# Every net on a new, resized or moved cell loses its wires and is routed again.
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
# Buffer removal is skipped, since a merged net keeps wires that no longer join. New nets have none.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { dict set nets [$net getName] $net }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
# A net left with one pin or none, such as the shared tie net, keeps no wires.
set emptied 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        odb::dbWire_destroy [$net getWire]
        incr emptied
    }
}
puts "eco: wires taken off $emptied nets with fewer than two pins"
puts [format "eco: %d cells new or resized, %d removed, %d nets to route again" [llength $changed] $removed [dict size $nets]]
global_connect

global_route_top $crossing -end_incremental -congestion_report_file $reports/${step_out}_congestion.rpt

# DETAILED ROUTE OF THE CHANGED NETS
# Only the nets that lost their wires above are routed again; every other net keeps its wires,
# with the fallbacks of eco_route.tcl. Up to top-route-8 this stage took the wires off every net
# and routed the top again whole, since the nets across the tiles had their detours from the
# global-route stage (top-route-8: setup at the end of the flow -58.4 ps with those kept, +4.6 ps
# with all 6,862 rerouted), and since top-route-6's incremental route, with 509 new or resized
# cells, kept 893 markers. The global-route stage now routes those nets on M6 to M7 itself.
# The placed and globally routed database: the detailed route runs on it in processes of its own
# (eco_drt.tcl), and a route that does not settle can be read from it.
file delete -force $build/${step_out}.route_state $build/${step_out}_retry.odb
write_db $build/${step_out}_placed.odb
