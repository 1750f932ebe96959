source $::env(FLOW_DIR)/top/read.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
# LAST HOLD MISSES ON THE ROUTED DATABASE
# The last-violation stage judges its hold repair on the extraction with estimates for the nets
# that it changes. On clean_build_3 it read hold +10.0 ps at FF after taking out two delay cells
# that broke setup on the in_valid tree and repairing again, and its route left in_valid to
# u_input.expect_q[1] at -1.5 ps; sign-off read -3.1 ps at FF and -3.3 ps at TT there, with setup
# +155.7 ps at SS on the same pin. Here every register input under the hold margin, at SS or FF,
# whose setup slack allows it takes a delay cell of its own right before the pin: the cell's two
# nets are a few microns long, so their estimates hold, and no other load of the tree sees it.
# The smallest delay cell that brings the pin to the margin is kept. Only the new cells move and
# only their nets are routed again.
set step_in [expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "5_4_drv"}]
set step_out [expr {[info exists ::env(STEP_OUT)] ? $::env(STEP_OUT) : "5_5_hold"}]
# The last design-rule stage swaps cells for their twins and changes no wire, so the extraction
# of the threshold-voltage stage before it stands for its database.
set spef_in [expr {[info exists ::env(SPEF_IN)] ? $::env(SPEF_IN) : "5_4_vt"}]
read_db $build/$step_in.odb
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set_top_rc
set_top_dont_use
estimate_parasitics -placement
foreach corner {ss ff} { read_spef -corner $corner $build/$spef_in.spef }
read_top_sdc
set_propagated_clock [all_clocks]
set reports $build/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set hold_margin 10.0
set setup_floor 30.0
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, hold WNS at SS %.1f ps, at FF %.1f ps" $name \
        [worst_slack -max -corner ss] [worst_slack -min -corner ss] [worst_slack -min -corner ff]]
}
proc pin_slack {pin side} {
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack]} { error "hold: no $side slack on [get_full_name $pin]" }
    return $slack
}
report_step "routed"
global_route_top [tile_crossing_nets] -allow_congestion -resistance_aware -congestion_iterations 30
global_route -start_incremental
foreach corner {ss ff} { read_spef -corner $corner $build/$spef_in.spef }

# Register inputs under the margin at either corner; ports have no delay cell of their own here
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} {
        puts "hold: port [get_full_name $pin] under the margin, left to sign-off"
        continue
    }
    dict set endpoints [get_full_name $pin] $pin
}
puts "hold: [dict size $endpoints] register inputs under $hold_margin ps"

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set added {}
set count 0
dict for {name pin} $endpoints {
    set hold [pin_slack $pin min]
    set setup [pin_slack $pin max]
    if {$hold >= $hold_margin} continue
    if {$setup < $setup_floor} {
        puts [format "hold: %s kept, hold %.1f ps, setup %.1f ps at SS" $name $hold $setup]
        continue
    }
    set inst [$pin instance]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set made [insert_buffer -buffer_cell [lindex $delay_cells 0] -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_last_$count -net_name hold_last_${count}_net]
    set cell [get_full_name $made]
    set kept [lindex $delay_cells 0]
    foreach master $delay_cells {
        replace_cell [get_cells $cell] [lindex [get_lib_cells */$master] 0]
        set now_hold [pin_slack $pin min]
        set now_setup [pin_slack $pin max]
        if {$now_setup < $setup_floor} break
        set kept $master
        if {$now_hold >= $hold_margin} break
    }
    replace_cell [get_cells $cell] [lindex [get_lib_cells */$kept] 0]
    puts [format "hold: %s %.1f ps, %s before it: hold %.1f ps, setup %.1f ps at SS (was %.1f)" $name $hold $kept \
        [pin_slack $pin min] [pin_slack $pin max] $setup]
    lappend added [$block findInst $cell]
    incr count
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
report_step "delayed"
if {[info exists ::env(ECO_DRY)]} { exit }

# PLACEMENT AND ROUTE OF THE NEW CELLS
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
eco_legalize $added
foreach inst $locked { $inst setPlacementStatus PLACED }
set nets {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "hold: %d new cells, %d nets to route again" [llength $added] [dict size $nets]]
global_connect
global_route_top [tile_crossing_nets] -end_incremental
file delete -force $build/${step_out}.route_state $build/${step_out}_retry.odb
write_db $build/${step_out}_placed.odb
