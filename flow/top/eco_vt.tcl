source $::env(FLOW_DIR)/top/read.tcl
# SETUP BY THRESHOLD VOLTAGE ON THE ROUTED ECO
# The ECO's repair is judged on the extraction before its reroute, and the reroute moves the long
# nets again (top-route-6: -78.7 ps after repair, -112.3 ps after the whole reroute). What is left
# is taken up here without touching a wire: a cell on a failing setup path at SS takes its SLVT
# twin, which has the same footprint, pins and obstructions, so the routed layout stays as it is.
# A cell is left alone where its hold slack at FF is under the hold margin, since the faster
# flavour shortens hold paths too.
set step_in [expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "5_3_1_repair"}]
set step_out [expr {[info exists ::env(STEP_OUT)] ? $::env(STEP_OUT) : "5_3_eco"}]
open_routed $step_in
set reports $build/reports

proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps" $name \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
}
report_step "rerouted"

set setup_margin 5.0
set hold_margin 8.0
set block [ord::get_db_block]
set swaps {}
for {set pass 1} {$pass <= 20} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $setup_margin -sort_by_slack]
    if {![llength $paths]} break
    # The cells on the paths are collected before any other timing query, which would rebuild
    # the search that the path objects point into (a crash in Path::vertex otherwise).
    set on_paths {}
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            # The path's pins run from its end back to its launching clock, which stays as it is.
            if {[get_property $pin is_register_clock]} break
            if {![$pin is_driver]} continue
            set inst [$pin instance]
            if {$inst ne "NULL"} { dict set on_paths [get_full_name $inst] $inst }
        }
    }
    set candidates {}
    dict for {name inst} $on_paths {
        set master [get_property $inst ref_name]
        if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
        if {![llength [get_lib_cells -quiet */$twin]]} continue
        set barred 0
        foreach pattern $::dont_use_cells { if {[string match $pattern $twin]} { set barred 1 } }
        if {$barred} continue
        set hold_ok 1
        foreach other [get_pins -of_objects $inst] {
            if {[get_property $other direction] ne "output"} continue
            set slack [get_property $other slack_min]
            if {$slack ne "" && $slack < $hold_margin} { set hold_ok 0 }
        }
        if {$hold_ok} { dict set candidates $name [list $inst $twin] }
    }
    if {![dict size $candidates]} break
    dict for {name swap} $candidates {
        lassign $swap inst twin
        replace_cell $inst [lindex [get_lib_cells */$twin] 0]
        lappend swaps $name
    }
    report_step [format "pass %d, %d endpoints under %.0f ps, %d cells to SLVT" $pass [llength $paths] \
        $setup_margin [dict size $candidates]]
}
puts "eco vt: [llength $swaps] cells took SLVT"
set file [open $reports/${step_out}_vt_swaps.txt w]
foreach name $swaps { puts $file $name }
close $file

# The swaps leave every shape as it was: the database is written before extraction, which drops
# the router's patches.
write_db $build/$step_out.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$step_out.spef
foreach corner {ss ff} { read_spef -corner $corner $build/$step_out.spef }
report_step "eco"
sta::redirect_file_begin $reports/${step_out}_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
