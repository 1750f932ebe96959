# CLOCK STRUCTURE

proc place_new {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A strong buffer right at the clock pin takes over every load of the port net, so that the port's
# driver sees a short wire whatever the tree builder does above it.
proc buffer_clock_port {port master} {
    set block [ord::get_db_block]
    set port_net [$block findNet $port]
    set root_net [clock_net ${port}_root]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set buffer [place_new $master ${port}_port_buffer [expr {[$box xMax] + 2 * $dbu}] [$box yMin]]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $root_net
    return $root_net
}

# Takes the clock pins of every instance of a master off their net and returns them.
proc unhook_clock_pins {master pin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        lappend pins $iterm
    }
    return $pins
}

# Hangs each pin on a twin of the register leaf buffer nearest to it, placed at the pin. On the
# leaf net itself a bank's clock pin saw 134 ps of slew at the end of the leaf's wire.
proc hang_on_register_leaves {pins} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_leaf_*_clk_root [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] found x y
        lappend leaves [list $x $y $net]
    }
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 1e18
        foreach leaf $leaves {
            lassign $leaf leaf_x leaf_y net
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best_distance} { set best $net; set best_distance $distance }
        }
        if {$best eq ""} { error "no register leaf found for [[$iterm getInst] getName]" }
        set leaf [[$best getFirstOutput] getInst]
        set name [[$iterm getInst] getName]_clock_buffer
        set twin [place_new [[$leaf getMaster] getName] $name $x $y]
        [$twin findITerm A] connect [[$leaf findITerm A] getNet]
        set net [clock_net ${name}_net]
        [$twin findITerm Y] connect $net
        $iterm connect $net
        puts "clock: [[$iterm getInst] getName] on $name, a twin of [$leaf getName]"
    }
}

# Sizes each clock gate by the registers it drives, ahead of the tree so that the tree balances the
# gated branches with their final drivers. An ICGx1 driving its subtree's root across the band gave
# 313 ps of slew, and sizing the gates after the tree spread the registers from 131 to 286 ps.
proc size_clock_gates {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICGx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
        set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        if {$sinks >= 64} {
            set size ICGx5_ASAP7_75t_L
        } elseif {$sinks >= 16} {
            set size ICGx3_ASAP7_75t_L
        } else {
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $size]
        incr count
    }
    puts "clock: $count clock gates sized"
}

# Index of the grid line nearest to a value
proc grid_index {values value} {
    set best 0
    for {set i 1} {$i < [llength $values]} {incr i} {
        if {abs([lindex $values $i] - $value) < abs([lindex $values $best] - $value)} { set best $i }
    }
    return $best
}

# H-TREE TO THE TILES
# The sixteen tile clock pins form a regular grid, so a tree that halves it first by columns and
# then by rows has equal wire at every level. Each node sits in a channel: the column splits in the
# vertical channels, the leaves in the channel above their row.
proc build_tile_tree {pins master source_net} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
    }
    set xs [lsort -integer -unique [lmap point $points {expr {round([lindex $point 0] / double($dbu)) * $dbu}}]]
    set ys [lsort -integer -unique [lmap point $points {expr {round([lindex $point 1] / double($dbu)) * $dbu}}]]
    if {[llength $xs] != 4 || [llength $ys] != 4} { error "tile clock pins are not on a 4 x 4 grid: [llength $xs] x [llength $ys]" }
    set lift [expr {2 * $dbu}]
    set pair_x [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]]
    set row_pair_y [list [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}] [expr {([lindex $ys 2] + [lindex $ys 3]) / 2}]]
    set middle_y [expr {([lindex $row_pair_y 0] + [lindex $row_pair_y 1]) / 2}]

    set root_x [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}]
    set root [place_new $master clk_tile_root_buffer $root_x $middle_y]

    # The trunk from the port buffer runs east along the band and down the middle channel, with a
    # repeater every 100 um.
    lassign [[$source_net getFirstOutput] getAvgXY] found start_x start_y
    set length [expr {abs($root_x - $start_x) + abs($start_y - $middle_y)}]
    set stages [expr {int(ceil($length / (100.0 * $dbu)))}]
    set feed $source_net
    for {set stage 1} {$stage < $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        set run [expr {abs($root_x - $start_x)}]
        if {$along <= $run} {
            set x [expr {$start_x + ($root_x > $start_x ? 1 : -1) * $along}]
            set y $start_y
        } else {
            set x $root_x
            set y [expr {$start_y + ($middle_y > $start_y ? 1 : -1) * ($along - $run)}]
        }
        set repeater [place_new $master clk_tile_trunk_buffer_$stage $x $y]
        [$repeater findITerm A] connect $feed
        set feed [clock_net clk_tile_trunk_$stage]
        [$repeater findITerm Y] connect $feed
    }
    [$root findITerm A] connect $feed
    set root_net [clock_net clk_tile_root]
    [$root findITerm Y] connect $root_net
    set buffers 1
    foreach pair {0 1} {
        set half [place_new $master clk_tile_half_buffer_$pair [lindex $pair_x $pair] $middle_y]
        [$half findITerm A] connect $root_net
        set half_net [clock_net clk_tile_half_$pair]
        [$half findITerm Y] connect $half_net
        incr buffers
        foreach row_pair {0 1} {
            set quarter [place_new $master clk_tile_quarter_buffer_${pair}_$row_pair [lindex $pair_x $pair] [lindex $row_pair_y $row_pair]]
            [$quarter findITerm A] connect $half_net
            set quarter_net [clock_net clk_tile_quarter_${pair}_$row_pair]
            [$quarter findITerm Y] connect $quarter_net
            incr buffers
            foreach row [list [expr {2 * $row_pair}] [expr {2 * $row_pair + 1}]] {
                set leaf [place_new $master clk_tile_leaf_buffer_${pair}_$row [lindex $pair_x $pair] [expr {[lindex $ys $row] + $lift}]]
                [$leaf findITerm A] connect $quarter_net
                set leaf_net [clock_net clk_tile_leaf_${pair}_$row]
                [$leaf findITerm Y] connect $leaf_net
                incr buffers
                foreach point $points {
                    lassign $point x y iterm
                    if {[grid_index $ys $y] == $row && [grid_index $xs $x] / 2 == $pair} { $iterm connect $leaf_net }
                }
            }
        }
    }
    puts "clock: tile tree of $buffers buffers and [expr {$stages - 1}] trunk repeaters"
    return $root
}

# Mean arrival at SS, in ps, over the pins of one kind: tile pins or registers of clk.
proc mean_arrival {kind} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set is_tile [expr {[[[$pin instance] cell] name] eq "tcu_tile"}]
        if {($kind eq "tiles") != $is_tile} continue
        if {[[[$pin instance] cell] name] eq "fakeram7_64x256"} continue
        if {[dict exists $corners ss]} { lappend times [expr {1e12 * [dict get $corners ss]}] }
    }
    return [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
}

# The tile pins must lead the registers by the tile's insertion. Buffers go one at a time in front
# of whichever side is early, the tile tree's root or the register tree's, until the lead is within
# 10 ps of it.
proc align_tile_tree {root source_net master insertion limit} {
    set added 0
    while {1} {
        estimate_parasitics -placement
        set registers [mean_arrival registers]
        set tiles [mean_arrival tiles]
        set short [expr {$registers - $insertion - $tiles}]
        puts [format "clock: registers %.1f ps, tile pins %.1f ps, lead %.1f ps against %.1f ps" $registers $tiles [expr {$registers - $tiles}] $insertion]
        if {abs($short) < 10.0 || $added >= $limit} break
        if {$short > 0} {
            set loads [list [$root findITerm A]]
        } else {
            set loads {}
            foreach iterm [$source_net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_tile_root_buffer" && ![string match clk_tile_* [[$iterm getInst] getName]]} { lappend loads $iterm }
            }
        }
        # A stage in front of the register tree drives the whole band's root wire, and a BUFx4 there
        # added 367 ps in one step, so that side takes the tree's root buffer, set at the driver.
        set input [[lindex $loads 0] getNet]
        if {$short > 0} {
            set stage $master
            lassign [[lindex $loads 0] getAvgXY] found x y
        } else {
            set stage BUFx12f_ASAP7_75t_L
            lassign [[$input getFirstOutput] getAvgXY] found x y
        }
        set delay [place_new $stage clk_delay_buffer_$added [expr {$x - 2000}] $y]
        set delay_net [clock_net clk_delay_$added]
        foreach load $loads {
            $load disconnect
            $load connect $delay_net
        }
        [$delay findITerm A] connect $input
        [$delay findITerm Y] connect $delay_net
        if {$short < 0} { set source_net $delay_net }
        incr added
    }
    if {abs($short) >= 10.0} { puts [format "WARNING: tile pins miss their lead by %.1f ps" $short] }
    puts "clock: $added delay buffers"
}

# CHAINS BY CLOCK LEAF
# Location-ordered chains hop between leaves of the tree every few flops, and each hop from an early
# leaf to a late one needs hold buffers. Each chain keeps its flops, its first input net and its last
# flop, and takes the others leaf by leaf, the latest leaf first, so that shift paths mostly run from
# a later clock to an earlier one. Within a leaf the flops keep their order along the old chain.

# The flop whose SI the net reaches, directly or through buffers
proc scan_next_flop {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    if {$depth > 4} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [scan_next_flop $output [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}

proc restitch_by_leaf {chains} {
    set block [ord::get_db_block]
    set latency {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            if {[dict exists $corners ss]} { dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners ss] }
        }
    }
    foreach chain $chains {
        set members {}
        set next [scan_next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        while {$next ne "" && [llength $members] < 2000} {
            lappend members $next
            set next [scan_next_flop [[$next findITerm QN] getNet]]
        }
        if {[llength $members] < 3} { error "chain $chain: only [llength $members] flops found" }
        set first_net [[[lindex $members 0] findITerm SI] getNet]
        set last [lindex $members end]

        set leaves {}
        foreach inst [lrange $members 0 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set groups {}
        dict for {leaf insts} $leaves {
            set times [lmap inst $insts {expr {[dict exists $latency [$inst getName]] ? [dict get $latency [$inst getName]] : 0.0}}]
            lappend groups [list [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] $insts]
        }
        set order {}
        foreach group [lsort -real -decreasing -index 0 $groups] { lappend order {*}[lindex $group 1] }
        lappend order $last

        set previous $first_net
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        puts "clock: chain $chain restitched, [llength $order] flops on [dict size $leaves] leaves"
    }
}

# SCAN LOADS ON FUNCTIONAL OUTPUTS
# After restitching, a register's QN may drive its functional loads and the next flop's SI far
# away. On top-route-7 u_collect.column_q[177] drove 17.5 fF so, with 172 ps of slew at SS, and its
# tex_data path missed setup by 16.0 ps at sign-off. Where the SI pin lies over the given distance
# from the register and the net has other loads, the SI pin gets a buffer of its own beside the
# register; the shift path gains the buffer's delay for hold as well.
proc isolate_scan_loads {distance master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        lassign [$output getAvgXY] found x0 y0
        set far {}
        set others 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x1 y1
            if {[[$iterm getMTerm] getName] eq "SI" && (abs($x1 - $x0) + abs($y1 - $y0)) > $distance * $dbu} {
                lappend far $iterm
            } else {
                incr others
            }
        }
        if {![llength $far] || !$others} continue
        set buffer [place_new $master scan_load_buffer_$added $x0 $y0]
        set feed [odb::dbNet_create $block scan_load_$added]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $feed
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $feed
        }
        incr added
    }
    puts "scan: $added far SI loads buffered apart from their registers' functional loads"
    return $added
}

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of their mean arrival.

# Registers reached from a data port, or reaching one, through combinational cells only
proc port_registers {} {
    set ::port_register_set {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(clk|ring_|scan_|test_|rst)} $name] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            port_registers_forward [$bterm getNet] 0
        } else {
            port_registers_backward [$bterm getNet] 0
        }
    }
    return $::port_register_set
}

proc is_register {inst} { return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] }

proc port_registers_forward {net depth} {
    if {$depth > 8} return
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} { dict set ::port_register_set [$inst getName] 1; continue }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { port_registers_forward [$output getNet] [expr {$depth + 1}] }
        }
    }
}

proc port_registers_backward {net depth} {
    if {$depth > 8} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} return
    if {[is_register $inst]} { dict set ::port_register_set [$inst getName] 1; return }
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { port_registers_backward [$input getNet] [expr {$depth + 1}] }
    }
}

# Arrival at SS in ps of each port register of clk, with the instance that drives its clock pin
proc port_register_arrivals {registers} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![dict exists $registers [$inst getName]] || ![dict exists $corners ss]} continue
        set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
        lappend arrivals [list [expr {1e12 * [dict get $corners ss]}] [$driver getInst]]
    }
    return $arrivals
}

# The spread of the port registers' clock arrival at SS
proc report_port_registers {} {
    set times [lmap item [port_register_arrivals [port_registers]] {lindex $item 0}]
    set mean [expr {[::tcl::mathop::+ {*}$times] / double([llength $times])}]
    puts [format "clock: %d port registers, mean %.1f ps, earliest %.1f, latest %.1f at SS" \
        [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# CLOCK SLEW
# Sign-off allows 60 ps of clock slew at TT, and read 61.7 ps on 8 registers whose leaf buffer
# drove a wide cluster. A clock buffer whose loads see more than limit ps at SS takes the next
# stronger size. On a routed layout whose extraction is loaded, estimate is 0.
# A clock gate counts as a driver too: on top-route-8 the east coefficient gate (ICGx5) drove the
# root of its subtree, a BUFx16f about 60 um away, with 91.5 ps at SS at the root's input on the
# extraction, against the SDC's 90 ps. The gates take the next size up to ICGx8DC, the library's
# strongest gate with the same pins and function.
proc strengthen_clock_drivers {limit {estimate 1}} {
    if {$estimate} { estimate_parasitics -placement }
    set buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set gates {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $buffers}]
        set index [lsearch $sizes [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $sizes] - 1} continue
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
            set worst [expr {max($worst, $slew)}]
        }
        if {$worst > $limit} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
            incr count
        }
    }
    puts "clock: $count clock buffers and gates sized up for slew over $limit ps at SS"
}

# The tree builder repairs long wires inside each tree, but not the wire from a clock gate to the
# root of the subtree behind it. The pixel gates sit beside the dispatch in the middle of the band,
# and their subtrees' roots at their registers' centroids, 102 and 116 um away: the project's clock
# slew check read 130.5 ps at SS at such a root's input (top-route-5), against the SDC's 90 ps.
# Each gate output load beyond the limit gets repeaters at even steps along an L from the gate.
proc repeat_gate_outputs {limit spacing master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$driver getAvgXY] found x0 y0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x1 y1
            set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
            if {$distance > $limit} { lappend far [list $net $iterm $x0 $y0 $x1 $y1 $distance] }
        }
    }
    set added 0
    foreach load $far {
        lassign $load net iterm x0 y0 x1 y1 distance
        set stages [expr {int(ceil($distance / $spacing)) - 1}]
        set run [expr {abs($x1 - $x0)}]
        set length [expr {$run + abs($y1 - $y0)}]
        set feed $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set along [expr {$length * $stage / double($stages + 1)}]
            if {$along <= $run} {
                set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
                set y $y0
            } else {
                set x $x1
                set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run)}]
            }
            set repeater [place_new $master clk_gate_repeater_$added $x $y]
            [$repeater findITerm A] connect $feed
            set feed [clock_net clk_gate_repeated_$added]
            [$repeater findITerm Y] connect $feed
            incr added
        }
        $iterm disconnect
        $iterm connect $feed
        puts [format "clock: %s/%s %.1f um from its gate on %s, %d repeaters" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $distance [$net getName] $stages]
    }
    puts "clock: $added repeaters on [llength $far] long clock gate outputs"
    return $added
}
