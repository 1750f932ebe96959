source $::env(FLOW_DIR)/top/read.tcl
# LAST DESIGN-RULE MISSES WITHOUT A WIRE
# The last-violation stage buffers the slew and capacitance misses that it reads, and its route
# can leave new ones on the nets that it routes again: on the first clean build's top-route-10b,
# place18473/A read 325.1 ps at SS against the 320 ps limit after that route, on a 95 um net from
# an AND2x2 (net1901), where top-route-10's route had left 315.6 ps on a neighbour. Here the
# driver of each net with a slew or capacitance miss at SS takes its SLVT twin, which has the same
# footprint, pins and obstructions, so no wire changes. A driver whose hold slack at FF is under
# the margin keeps its flavour, and the misses that remain are reported for sign-off to judge.
set step_in [expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "5_4_vt"}]
set step_out [expr {[info exists ::env(STEP_OUT)] ? $::env(STEP_OUT) : "5_4_drv"}]
open_routed $step_in
set reports $build/reports
set hold_margin 8.0

# Pins over the limit at SS, from the checker's own report: load pins for slew, drivers for
# capacitance
proc rule_pins {check} {
    sta::redirect_string_begin
    report_check_types $check -corner ss -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
    }
    return [lsort -unique $pins]
}
proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps, %d slew misses, %d capacitance misses at SS" $name \
        [worst_slack -max -corner ss] [worst_slack -min -corner ff] \
        [llength [rule_pins -max_slew]] [llength [rule_pins -max_capacitance]]]
}
report_step "routed"

set swapped {}
foreach pin [concat [rule_pins -max_slew] [rule_pins -max_capacitance]] {
    set sta_pin [get_pins [string map {[ \\[ ] \\]} $pin]]
    set net [get_nets -of_objects $sta_pin]
    set driver ""
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} { set driver $other }
    }
    if {$driver eq ""} { puts "drv: $pin has no driving cell"; continue }
    set inst [$driver instance]
    set name [get_full_name $inst]
    if {[dict exists $swapped $name]} continue
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || ![llength [get_lib_cells -quiet */$twin]]} {
        puts "drv: $pin, driver $name ($master) has no SLVT twin"
        continue
    }
    set barred 0
    foreach pattern $::dont_use_cells { if {[string match $pattern $twin]} { set barred 1 } }
    if {$barred} { puts "drv: $pin, driver $name: $twin is not for use"; continue }
    set hold [get_property $driver slack_min]
    if {$hold ne "" && $hold < $hold_margin} {
        puts [format "drv: %s, driver %s kept, hold %.1f ps at FF" $pin $name $hold]
        continue
    }
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    dict set swapped $name $twin
    puts "drv: $pin, driver $name took $twin"
}
puts "drv: [dict size $swapped] drivers took SLVT"
report_step "swapped"

# LAUNCHING REGISTERS OF THE LAST SETUP PATHS
# This session reads the port budgets from the register that lies nearest the mean clock arrival
# at SS and FF together; sign-off and flat timing, with one corner loaded, from the one nearest
# it at SS. On clean_build_2's final (cc6740c) they were u_gradient.operand_b[25] at 649.1 ps
# and pix_data[87] at 645.3 ps, so tex_data[51] read +4.0 ps here and -0.1 ps in flat timing.
# Every cell on the tex_data paths is SLVT by then but the launching register: the scan flops
# are not for the resizer's use, so the threshold-voltage stages leave them alone. A register
# that launches a setup path under the margin at SS takes its SLVT twin, and goes back where an
# output then falls under the hold margin at FF.
set setup_margin 10.0
set registers {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack] {
    # The startpoint is the register's output pin, or an input port, which has no instance.
    set start [get_property $path_end startpoint]
    if {[catch {$start instance} inst] || $inst eq "NULL" || $inst eq ""} continue
    if {![regexp {^S?DF} [get_property $inst ref_name]]} continue
    dict set registers [get_full_name $inst] $inst
}
set launched 0
dict for {name inst} $registers {
    set master [get_property $inst ref_name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] || ![llength [get_lib_cells -quiet */$twin]]} continue
    replace_cell $inst [lindex [get_lib_cells */$twin] 0]
    set hold ""
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && ($hold eq "" || $slack < $hold)} { set hold $slack }
    }
    if {$hold ne "" && $hold < $hold_margin} {
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
        puts [format "drv: register %s kept %s, hold %.1f ps at FF with %s" $name $master $hold $twin]
        continue
    }
    puts "drv: register $name took $twin, hold [expr {$hold eq "" ? "unconstrained" : [format %.1f $hold]}] ps at FF"
    incr launched
}
puts "drv: $launched launching registers took SLVT"
report_step "registers"

write_db $build/$step_out.odb
