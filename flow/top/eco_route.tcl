# DETAILED ROUTE OF AN ECO
# Shared by the ECO stage (eco.tcl) and the last-violation stage (eco_fix.tcl). The nets that the
# stage changed have lost their wires; every other net keeps its wires, and the router is run on
# the block as it stands.
#
# Three cases spoil an incremental route, and each is mended and recorded in the stage's log:
# - A pin without an access point (DRT-1231, seen on SE pins of pix_data[451], pix_data[427] and
#   u_collect.column_q[124]) stops the router on a net that the stage did not touch: that net
#   loses its wires and the next attempt routes it.
# - A few markers left after the route: the nets that they name lose their wires and the next
#   attempt routes them, up to three rounds.
# - Many markers, or markers after three rounds: every wire is taken off, and the next attempt
#   routes the top again whole after a global route of its own.
# Every attempt after the first runs in a new process (see ONE ATTEMPT A PROCESS below). On the
# first clean build's top every ECO route had stopped once on such a pin and started again in the
# same session, and none of them settled: 2,015 markers with the repair's 1,069 delay cells, 1,033
# with the top row lagged, 1,018 with padded cells and 1,020 after a whole route in that session,
# which looked like cells that crowd the band's foot over the top row of tiles. Read by a new
# process, the placed database of the last of them routed clean in four passes.
# An incremental attempt stops after six passes: the new process's route of that placed database
# settled in four (1,416, 62, 47, 0 violations), top-route-8's in seven, the last ones short, and
# a few markers left after six go to the marker rounds.
set eco_incremental_passes 6
set eco_marker_round_limit 200
# The router keeps a pass limit from one call to the next in a session, so the whole route names
# its own: with none given, the first clean build's whole route after a six-pass attempt stopped
# after seven passes too.
set eco_whole_passes 64

# NEW CELLS AND THE BAND'S FOOT
# 1,400 of the 2,046 markers left by that build's ECO lay between y = 380 and 390 um, the first
# 10 um above the top row of tiles (edge at 380.15 um), where every tile pin of that row is reached
# on M5 from the north and the results and buses of the rows below come down from M7 to the
# collector's registers (392 to 398 um). Its repair had mended hold on 1,214 endpoints, the worst
# of them tile results into those registers (-17.2 ps at FF), with 1,069 delay cells, and the route
# of the same placement without the new cells had ended with no markers. New and resized cells are
# therefore kept out of that strip while the legalizer runs, by placement blockages above each
# top-row tile's pins that are taken off again afterwards; cells already there stay where they are.
set eco_foot_depth 10.0
# PADDING OF THE NEW CELLS
# With the top row lagged, the same build's ECO set 205 delay cells and resized 90 cells, and its
# incremental route stopped at 1,033 markers; the whole route after it ended on the very same
# 1,033, byte for byte in the marker report, so the router could not mend them with any wires.
# The whole route keeps the guides that the stage's global route took from the routed wires, so it
# could only lay the same wires again. Of those markers 193 lay within 1 um of a new or resized
# cell's centre and 336 within 2 um, such as a delay cell on in_data[104] at x = 4.3 um among the
# beat registers at the west edge, whose input shorted the port's route on M2 and M3; 313 lay more
# than 10 um from any, along the changed nets' routes. The legalizer fits each new cell into the
# nearest gap, against its locked neighbours, so each new or resized cell is now legalized with
# two free sites on each side; this answers the first kind only.
set eco_padding_sites 2
proc eco_legalize {changed} {
    global eco_foot_depth eco_padding_sites
    if {[llength $changed]} {
        # By instance, since a name such as column_q\[124\] is no pattern for get_cells
        set cells {}
        foreach inst $changed {
            set cell [sta::find_instance [$inst getName]]
            if {$cell eq "NULL" || $cell eq ""} { error "eco: no timing instance for [$inst getName]" }
            lappend cells $cell
        }
        set_placement_padding -instances $cells -left $eco_padding_sites -right $eco_padding_sites
        puts "eco: [llength $cells] new or resized cells padded by $eco_padding_sites sites on each side"
    }
    set block [ord::get_db_block]
    set strips [tile_pin_strips $eco_foot_depth]
    set top {}
    foreach strip $strips { lappend top [lindex $strip 1] }
    set top [tcl::mathfunc::max {*}$top]
    set blockages {}
    foreach strip $strips {
        lassign $strip low bottom high ceiling
        if {$bottom != $top} continue
        lappend blockages [odb::dbBlockage_create $block $low $bottom $high $ceiling]
    }
    puts "eco: new cells kept out of [llength $blockages] strips of $eco_foot_depth um above the top row's tile pins"
    legalize
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

# The detailed router's markers, its own category alone: the global route files its congestion
# under a category of its own, which the database keeps (the last-violation stage's first route
# on the first clean build ended with no violation while the block held 2,134 markers of its
# incremental global route, and the count over every category sent it to a whole route).
proc eco_count_markers {block} {
    set category [$block findMarkerCategory DRC]
    if {$category eq "NULL"} { error "eco: the block has no marker category of the detailed router (DRC)" }
    set markers [llength [$category getMarkers]]
    foreach sub [$category getMarkerCategories] { incr markers [llength [$sub getMarkers]] }
    return $markers
}

# Nets named by the detailed router's marker report
proc eco_marker_nets {block report} {
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets $name $net }
        }
    }
    close $file
    return $nets
}

# ONE ATTEMPT A PROCESS
# A detailed route that follows another in the same session starts from the router's memory of
# the first, not from the database: on the first clean build's ECO the first attempt stopped on a
# pin without an access point with 1,015 violations at 80% of its first pass, the second attempt in
# the same session ended that pass at 2,431 and stayed at 1,018 for five more, and the whole route
# that followed, still in that session, stayed at 1,020. The same placed database, read by a new
# process with the two nets' wires taken off, ended its first pass at 1,416 and its second at
# about 270. So each attempt runs in a process of its own (eco_drt.tcl, called again by the stage's
# recipe while it exits with code 3), and hands the next one its database and its state: the
# marker rounds spent and whether the top is routed again whole.
set eco_retry_code 3

proc eco_read_state {file} {
    set state [dict create rounds 0 whole 0 attempt 0]
    if {[file exists $file]} {
        set channel [open $file]
        set state [dict merge $state [read $channel]]
        close $channel
    }
    return $state
}

proc eco_write_state {file state} {
    set channel [open $file w]
    puts $channel $state
    close $channel
}

# One attempt on the block as it stands. Returns "done", or writes the database and the state for
# the next attempt and returns "again".
proc eco_route_attempt {tag block report state_file retry_db} {
    global eco_incremental_passes eco_marker_round_limit eco_whole_passes
    set state [eco_read_state $state_file]
    dict incr state attempt
    if {[dict get $state attempt] > 12} { error "$tag: detailed route did not settle in 12 attempts" }
    set whole [dict get $state whole]
    if {$whole == 1} {
        # The whole route takes its guides from a global route of its own, as the route stages do:
        # kept, the guides that the stage's first global route took from the routed wires let the
        # router lay only the same wires again (1,033 markers before and after on the lagged ECO).
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "$tag: wires taken off $cleared nets, the top is routed again whole from a new global route"
        set_top_routing_resources
        set_global_routing_layer_adjustment M6 0.0
        global_route_top [tile_crossing_nets] -allow_congestion -resistance_aware -congestion_iterations 30
        dict set state whole 2
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    set passes [list -droute_end_iter [expr {$whole ? $eco_whole_passes : $eco_incremental_passes}]]
    puts "$tag: detailed route attempt [dict get $state attempt][expr {$whole ? ", whole" : ""}]"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1 {*}$passes} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
        if {![llength $pins]} { error "$tag: detailed route failed: $message" }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} { error "$tag: no instance for pin $pin" }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            puts "$tag: $pin had no access point, wires taken off [$net getName]"
        }
        # The router stopped before it wrote any wire, so the database is the attempt's own.
        write_db $retry_db
        eco_write_state $state_file $state
        return again
    }
    set markers [eco_count_markers $block]
    if {!$markers} { return done }
    if {$whole} { error "$tag: $markers markers after routing the top again whole" }
    if {[dict get $state rounds] < 3 && $markers <= $eco_marker_round_limit} {
        dict incr state rounds
        set named [eco_marker_nets $block $report]
        dict for {name net} $named {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "$tag: $markers markers, round [dict get $state rounds]: wires taken off the [dict size $named] nets that they name"
    } else {
        file copy -force $report $report.incremental
        puts "$tag: $markers markers after [dict get $state rounds] rounds (marker report kept as [file tail $report].incremental), the next attempt routes the top again whole"
        dict set state whole 1
    }
    write_db $retry_db
    eco_write_state $state_file $state
    return again
}

# Every net with two pins or more must have wires: the router counts no marker on a net that it
# never routed.
proc eco_check_unrouted {tag block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    if {[llength $unrouted]} { error "$tag: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]" }
}
