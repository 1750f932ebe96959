source $::env(FLOW_DIR)/top/read.tcl
# The database of the last hold stage after the last design-rule swaps, or another stage's
# given as STEP_IN (the routed database when the ECO stage has not routed clean)
read_db $build/[expr {[info exists ::env(STEP_IN)] ? $::env(STEP_IN) : "5_5_hold"}].odb
set reports $build/reports

# CELLS
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d standard cells of %.1f um2 before fill" $cells $area]

# FILL
# The kit's fill and decap cells carry M1 rails only, so they go in after detailed routing
# without new markers. A gap beside an SLVT cell takes SLVT fill (DPL-0050 otherwise), so each
# flavour in use is offered.
set fill_cells {}
foreach vt $::env(TOP_VTS) {
    set flavour [dict get {LVT L SLVT SL RVT R} $vt]
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fill_cells ${name}_ASAP7_75t_$flavour }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# NAMES
# Verilog gives a cell and a wire one name space in a module: the ECO's top-row lag stages named
# their output nets after themselves (clk_top_row_lag_0_clk_tile_leaf_buffer_0_3), and sign-off's
# netlist reader refused the first clean build's final netlist on them. Such a net takes the
# suffix _net.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { error "final: $new is taken, $name cannot be renamed" }
    $net rename $new
    incr renamed
}
puts "final: $renamed nets named after a cell renamed"

# OUTPUTS
# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $build/6_final.odb.partial
file rename -force $build/6_final.odb.partial $build/6_final.odb
write_def $build/6_final.def.partial
file rename -force $build/6_final.def.partial $build/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]] \
            || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build/6_final.v

# TIMING ON EXTRACTED WIRES
# The kit has one rule set, so both corners read the same SPEF.
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {ss ff} { read_spef -corner $corner $build/6_final.spef }
# The port budgets follow the registers' mean clock arrival, so the constraints are read again on
# the extraction (read before it, the figures printed here were 26 ps off sign-off's on
# top-route-7).
read_top_sdc
set_propagated_clock [all_clocks]
puts [format "final: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps" \
    [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff]]
sta::redirect_file_begin $reports/6_final_timing.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

