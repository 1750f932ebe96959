source $::env(FLOW_DIR)/common/platform.tcl
set platform $platform_dir
set build $::env(TOP_BUILD)
set bank_lib $lib_dir/fakeram7_64x256.lib
set bank_lef $lef_dir/fakeram7_64x256.lef
set_thread_count $::env(THREADS)

# LIBRARIES
# Setup is judged at SS and hold at FF, so only those two corners are loaded.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach lib [concat [corner_libs $tag $::env(TOP_VTS)] $bank_lib] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
source $platform/liberty_suppressions.tcl

proc read_top_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::bank_lef] { read_lef $lef }
    read_lef $::env(TILE_LEF)
}

# Longest wire that repair leaves without a repeater, in um
set top_max_wire 100

proc set_top_dont_use {} {
    set_dont_use $::dont_use_cells
}

# The ring clock's 100 ps of uncertainty holds for hold as well, so every ring path needs about
# 100 ps of delay at FF. The kit's hold cells (HB*xp67) fall under the *xp* rule and are freed for
# hold repair alone: with buffers only the repair ran out at 15,581 cells (RSZ-0060), and left free
# the placer took them as port buffers.
proc repair_hold_with_delay_cells {args} {
    set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $cells
    repair_timing -hold {*}$args
    set_dont_use $cells
}

proc set_top_rc {} {
    uplevel #0 [list source $::env(FLOW_DIR)/common/rc.tcl]
    # M8 and M9 carry only the grid, and the platform leaves them without resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# The tile's clock insertion delay, the largest max_clock_tree_path value on its clock pin
proc tile_insertion {corner} {
    set file [open $::env(TILE_LIB_[string toupper $corner])]
    set text [read $file]
    close $file
    set insertion {}
    foreach {match body} [regexp -all -inline {max_clock_tree_path;[^\}]*?values\s*\(([^)]*)\)} $text] {
        foreach value [regexp -all -inline {[-0-9.eE]+} $body] { lappend insertion [expr {double($value)}] }
    }
    if {![llength $insertion]} { error "tile Liberty for $corner has no max_clock_tree_path on its clock pin" }
    return [tcl::mathfunc::max {*}$insertion]
}

# Clock arrival at the band's registers, the tiles' and the banks' clock pins, per clock and corner.
# A tile pin is on time when it leads the registers' mean by the tile's insertion.
proc report_top_clock {file} {
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set cell [[[$pin instance] cell] name]
            set kind [expr {$cell eq "tcu_tile" ? "tile pins" : ($cell eq "fakeram7_64x256" ? "bank pins" : "registers")}]
            dict for {corner seconds} $corners { dict lappend groups [list $clock $corner $kind] [expr {1e12 * $seconds}] }
        }
    }
    set channel [open $file w]
    dict for {key times} $groups {
        lassign $key clock corner kind
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$times]] / [llength $times]}]
        set line [format "%-8s %-3s %-10s mean %6.1f ps  min %6.1f  max %6.1f  spread %5.1f ps  (%d)" $clock $corner $kind \
            $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
        puts $channel $line
    }
    close $channel
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# The flow leaves scan_en free, so shift paths get hold repair. Functional capture holds it low and
# shift runs at 10 ns, so its setup at the functional period is no real path. Its hold stays timed.
proc read_top_sdc {} {
    set ::scan_enable_free 1
    uplevel #0 [list read_sdc $::env(TOP_SDC)]
    set_false_path -setup -from [get_ports scan_en]
    # With scan_en free the tiles' gated scan outputs look like functional-mode paths, which the
    # functional constraints hold low. Their shift timing at 10 ns stays with sign-off.
    set_false_path -setup -to [get_ports {scan_out[*]}]
}

# The channels between the columns are blocked, and a repeater or hold buffer that repair sets
# there may be 45 um from the nearest free row, beyond the legalizer's default reach (DPL-0036).
proc legalize {} {
    detailed_placement -max_displacement {100 100}
}

# The strip above each tile's signal pins, in database units {x_low y_low x_high y_high}: from the
# pins' top edge up by the depth, across the pins' span and half a micron beyond it on each side.
proc tile_pin_strips {depth} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set strips {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "tcu_tile"} continue
        set x_low {}
        set x_high {}
        set y_high {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend x_low [$box xMin]
            lappend x_high [$box xMax]
            lappend y_high [$box yMax]
        }
        set margin [expr {round(0.5 * $micron)}]
        set top [tcl::mathfunc::max {*}$y_high]
        lappend strips [list [expr {[tcl::mathfunc::min {*}$x_low] - $margin}] $top \
            [expr {[tcl::mathfunc::max {*}$x_high] + $margin}] [expr {$top + round($depth * $micron)}]]
    }
    return $strips
}

# GLOBAL ROUTING RESOURCES
# Signals use M2 to M7, and the tiles' obstructions leave them only M7 over a tile. The global router
# blocks its own top layer over a macro, so with M7 as the top it found no room over the tiles at
# all. It is given M8 and M9 with no capacity instead, which keeps every signal at M7 and below.
# The channels run out of horizontal tracks first, so the adjustments are light. With 0.5 on M2,
# 0.25 on M3 to M6 and 0.05 on M7, eight overflow iterations left 258,428 of overflow, and 145,550
# with the values below.
#
# The vertical channels beside the tiles stay open on M2 to M6, though they draw column wires off
# M7: in top-route-5 a record link between two tile rows ran 25 um east into the channel, 87 um
# north on M3 and back on M2 and M4 (262 ps of slew and 86 ps of wire at the next link), while M7
# over the tiles carried 342 to 403 nets a column against its 1,557 tracks. Closed there by region
# adjustments on the same tree, the global route ended with overflow after its 30 iterations: 2,999
# (setup -776.9 ps on its routes) with the channels closed and 2,142 (-481.5 ps) with 60% of them
# closed, against none and -72.4 ps open, and 1.93 and 1.87 M um of wire against 1.57.
proc set_top_routing_resources {} {
    set_routing_layers -signal M2-M9 -clock M6-M7
    set_global_routing_layer_adjustment M2 0.3
    set_global_routing_layer_adjustment M3-M6 0.1
    set_global_routing_layer_adjustment M7 0.0
    set_global_routing_layer_adjustment M8-M9 1.0
}

# NETS ACROSS THE TILES ON M6 AND M7
# A record link runs 95 um from its OR cell in one channel to the next one north, over a tile where
# only M7 is free. On top-route-7 the global router sent 716 of the 3,456 links sideways through the
# vertical channels with over 50 um on M2 to M5 (column_record[3894]: 267 um, 151 of them on M3),
# and sign-off found 255 of its 325 slew misses at their loads (592.2 ps against 320 ps at SS).
# The router keeps a layer range of its own only for a clock net that drives no register clock
# pin, so such nets are marked as clock nets while it routes them, and as signals again after it:
# with the clock range at M6 to M7 a detour runs on the two lowest-resistance layers (a third of
# M3's resistance). The tree's own trunks take the same range, which also suits them.
# On top-route-8 the links alone took that range at global route: none of them detoured, but the
# column buses' repeater hops, which cross the same tiles, went into the vertical channels in
# their place (net1874: 94 um between its pins, 513 um routed, 284 of them on M3), and setup fell
# to -131.6 ps after routing. The ECO stage therefore routes every net whose pins lie on both
# sides of a tile (tile_crossing_nets, 6,862 nets) again on the range, which took setup at the end
# of the flow from -58.4 ps to +4.6 ps at SS on the same routed database. With the range at global
# route as well, on the same tree, that route ended with no overflow, 1.44 M um of wire against
# 1.59 M, M7 at 36.9% and M3 at 9.1%, and setup -20.5 ps on its routes against -60.9 ps. So the
# global-route stage gives the range to every net across a tile, and the ECO stage keeps their
# wires and routes again only the nets that it changes.
# Why as clock nets: FastRoute's set_routing_layers has one range for signals and one for clocks,
# and no per-net range; a net keeps the clock range only while its type is CLOCK, and it counts as
# a clock net for nothing else in the global route. Their type is set back to SIGNAL before any
# timing, repair or detailed routing, which therefore see them as the signal nets that they are.
proc record_links {} {
    set links {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match column_record* [$net getName]] && [$net getSigType] eq "SIGNAL"} { lappend links $net }
    }
    return $links
}

# Signal nets with pins both north and south of a tile, within its x range
proc tile_crossing_nets {} {
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tcu_tile"} { lappend tiles [$inst getBBox] }
    }
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set x_low [tcl::mathfunc::min {*}$xs]
        set x_high [tcl::mathfunc::max {*}$xs]
        set y_low [tcl::mathfunc::min {*}$ys]
        set y_high [tcl::mathfunc::max {*}$ys]
        foreach box $tiles {
            if {$y_low <= [$box yMin] && $y_high >= [$box yMax] && $x_high >= [$box xMin] && $x_low <= [$box xMax]} {
                lappend crossing $net
                break
            }
        }
    }
    return $crossing
}

# Global route with the given nets on the clock layer range
proc global_route_top {nets args} {
    foreach net $nets { $net setSigType CLOCK }
    set failed [catch {global_route {*}$args} message options]
    foreach net $nets { $net setSigType SIGNAL }
    if {$failed} { return -options $options $message }
    puts "global route: [llength $nets] nets on the clock layer range"
}

# ROUTED DATABASE
# The ECO and threshold-voltage stages open a routed database alike: its extraction at both
# corners, and the constraints read again on it, since the port budgets follow the registers' mean
# clock arrival (read before the extraction, they took the unextracted tree, and tex_data read
# 26 ps better than at sign-off on top-route-7).
proc open_routed {step_in} {
    read_db $::build/$step_in.odb
    set ::clock_tree_built 1
    read_top_sdc
    set_propagated_clock [all_clocks]
    set_top_rc
    set_top_dont_use
    estimate_parasitics -placement
    foreach corner {ss ff} { read_spef -corner $corner $::build/$step_in.spef }
    read_top_sdc
    set_propagated_clock [all_clocks]
}
