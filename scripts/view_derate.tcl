# OCV DERATE OF A TIMING VIEW
# write_timing_model takes no set_timing_derate: its arcs are those of an underated session. At
# the next level up the SDC's derate reaches the view's delay arcs (clock to output), which are
# cell arcs there, but not its setup and hold arcs, which are checks. In a flat session the same
# check sees the block's own data path late and its clock path early (setup), or the other way
# round (hold), so a view without them reads a path into the block better by the derate of both
# paths (17.3 ps at SS on the clean build's worst tile input).
#
# view_derate_measure writes, for each input port, how much the derate takes from its worst
# setup and hold slack, for a rising and a falling input. The budgets of the session count from
# the clock ports (the views SDC's budgets count from a register's clock pin, whose own derated
# latency would enter the figure), and both figures come from the same session with and without
# the SDC's derates. scripts/view_derate.py adds them to the view's constraint arcs.

proc view_derate_worst {port side edge} {
    set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

proc view_derate_slacks {ports} {
    set found {}
    foreach port $ports {
        foreach side {max min} {
            foreach edge {rise fall} {
                dict set found [get_full_name $port] $side $edge [view_derate_worst $port $side $edge]
            }
        }
    }
    return $found
}

proc view_derate_measure {csv} {
    set ports [all_inputs -no_clocks]
    if {![llength $ports]} { error "view_derate: the design has no data inputs" }
    set derated [view_derate_slacks $ports]
    unset_timing_derate
    set plain [view_derate_slacks $ports]
    set out [open $csv.partial w]
    puts $out "port,setup_rise,setup_fall,hold_rise,hold_fall"
    set rows 0
    set worst 0.0
    foreach port $ports {
        set name [get_full_name $port]
        set row [list $name]
        foreach side {max min} {
            foreach edge {rise fall} {
                set a [dict get $derated $name $side $edge]
                set b [dict get $plain $name $side $edge]
                if {$a eq "" && $b eq ""} { lappend row ""; continue }
                if {$a eq "" || $b eq ""} { error "view_derate: $name $side $edge has a path in one session only" }
                set delta [expr {$b - $a}]
                if {$delta < -0.001} { error "view_derate: the derate improves $name $side $edge by [expr {-$delta}]" }
                set worst [expr {max($worst, $delta)}]
                lappend row [format %.3f $delta]
            }
        }
        puts $out [join $row ,]
        incr rows
    }
    close $out
    file rename -force $csv.partial $csv
    puts [format "view derate: %d input ports, largest step %.1f ps" $rows $worst]
    view_clock_to_output [string map {.derate.csv .c2q.csv} $csv]
}

# CLOCK TO OUTPUT, EARLY AND LATE
# write_timing_model writes one clock-to-output arc for each output and edge, and it is the late
# one. The kit's pin capacitances are ranges, so the early arrival at an output is shorter than the
# late one even at one corner without derate, and a hold check on the view at the next level up
# reads the gap as slack that a flat session does not see. view_clock_to_output writes the early
# and late arrival of every output, without derate (the state view_derate_measure leaves), and the
# gap between them; the views are not changed.
proc view_c2q_arrival {port side edge} {
    set paths [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    set points [get_property [lindex $paths 0] points]
    return [get_property [lindex $points end] arrival]
}

proc view_clock_to_output {csv} {
    set ports [all_outputs]
    if {![llength $ports]} { error "view_clock_to_output: the design has no outputs" }
    set out [open $csv.partial w]
    puts $out "port,early_rise,late_rise,early_fall,late_fall"
    set rows 0
    set worst 0.0
    set worst_port ""
    foreach port $ports {
        set name [get_full_name $port]
        set row [list $name]
        foreach edge {rise fall} {
            set early [view_c2q_arrival $port min $edge]
            set late [view_c2q_arrival $port max $edge]
            if {$early eq "" && $late eq ""} { lappend row "" ""; continue }
            if {$early eq "" || $late eq ""} { error "view_clock_to_output: $name $edge has a path in one analysis only" }
            if {$late < $early - 0.001} { error "view_clock_to_output: $name $edge arrives later early than late" }
            if {$late - $early > $worst} {
                set worst [expr {$late - $early}]
                set worst_port "$name $edge"
            }
            lappend row [format %.3f $early] [format %.3f $late]
        }
        puts $out [join $row ,]
        incr rows
    }
    close $out
    file rename -force $csv.partial $csv
    puts [format "view clock to output: %d output ports, largest early-late gap %.1f ps (%s)" $rows $worst $worst_port]
}
