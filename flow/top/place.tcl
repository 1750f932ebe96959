source $::env(FLOW_DIR)/top/read.tcl
source $::env(FLOW_DIR)/scan/scan.tcl
read_db $build/2_floorplan.odb
read_top_sdc
set_top_rc
set_top_dont_use
set reports $build/reports
file mkdir $reports

proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps, %d instances" $name \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] \
        [llength [get_cells *]]]
}

# RECORD OR LINKS
set held_cells {}
if {[info exists ::env(TOP_FENCES)] && $::env(TOP_FENCES)} { source $::env(FLOW_DIR)/top/fences.tcl }

# CREDIT COUNTER
# The counter takes tex_credit from the east edge and the accepted beats from in_* on the west
# edge, each with under 600 ps of its cycle left. In the west of the band tex_credit missed by
# 43.8 ps after the tree, and beside the east pin in_first missed by 39.6 ps at placement, so
# its registers are set midway, just below the banks, and held there through global placement.
# A region of its own made the placer diverge (GPL-0304).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set east [[lindex [[$block findBTerm tex_credit] getBPins] 0] getBBox]
set west [[lindex [[$block findBTerm in_valid] getBPins] 0] getBBox]
set bank_low [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { set bank_low [expr {min($bank_low, [[$inst getBBox] yMin])}] }
}
set credit_x [expr {([$east xMin] + [$west xMax]) / 2}]
set credit_y [expr {min(([$east yMin] + [$west yMin]) / 2, $bank_low - 4 * $micron)}]
set credit_cells {}
foreach inst [$block getInsts] {
    if {[string match u_credit.* [$inst getName]]} { lappend credit_cells $inst }
}
set step [expr {round(0.54 * $micron)}]
set y [expr {$credit_y - [llength $credit_cells] / 2 * $step}]
foreach inst $credit_cells {
    $inst setLocation $credit_x $y
    $inst setPlacementStatus FIRM
    lappend held_cells $inst
    incr y $step
}
puts "credit counter: [llength $credit_cells] cells midway between the interface edges"

# TIE CELLS
# The first tile row's record links take a constant 0 on their chain input, and synthesis gives
# the 864 inputs of the kept link modules one tie cell, whose net crossed the die with 31 ns of
# slew at sign-off. Each load gets a tie cell of its own, placed with it.
repair_tie_fanout -separation 1 [lindex [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]] 0]

# GLOBAL PLACEMENT
# The band is lightly filled, so the density target only spreads the top's logic enough to route.
# Routability mode stays off. The congestion it sees is over the tiles, where inflating cells
# cannot help, and with the column fences it inflated them by 87% and diverged (GPL-0305).
set place_density 0.55
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1 {*}$::env(TOP_GPL_ARGS)
global_connect

# Fences and regions serve global placement only. The detailed placer keeps every cell outside a
# group out of its fence, and the column fences cover the horizontal channels, so repair buffers on
# the trunks found no legal site within reach (594 failed, DPL-0036).
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
foreach inst $held_cells { $inst setPlacementStatus PLACED }

# REGISTERS IN THE BAND
# The tree builder spans its H-tree over the box of all its registers. Two pix_valid registers set
# in the channel above their first-row tile stretched that box from the band down to y = 99 um, and
# one branch of the tree then ran 402 um unbuffered to the collector (316 ps late). Every register
# and clock gate below the band is moved to the band's foot at its own x; its output wire to the
# tile is left to repair.
set array_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcu_tile"} { set array_top [expr {max($array_top, [[$inst getBBox] yMax])}] }
}
set band_foot [expr {$array_top + round(($::env(TOP_CHANNEL) + 1.0) * $micron)}]
set lifted 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || [[$inst getBBox] yMin] >= $band_foot} continue
    if {![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} continue
    $inst setLocation [[$inst getBBox] xMin] $band_foot
    incr lifted
}
puts "band: $lifted registers moved up from below the band"

# SCAN CHAINS
# Seven core chains on clk and chain 7 on ring_clk. No chain may end on a synchronizer's first stage.
scan_stitch {{clk 0 1 2 3 4 5 6} {ring_clk 7}} 800 {*meta_q*} $reports/scan_chains.txt
puts [read [open $reports/scan_chains.txt]]

estimate_parasitics -placement
report_step "global placement"

if {[info exists ::env(STOP_AFTER)] && $::env(STOP_AFTER) eq "gpl"} {
    write_db $build/3_gpl.odb
    write_def $build/3_gpl.def
    exit
}

# REPAIR
# Wires over 100 um get repeaters. Left whole, a column coefficient net ran 590 um past four
# tiles and took 645.6 ps after routing, and its slew at the last tile's input buffer was 116 ps,
# beyond what the tile's timing view allows for.
# Slew is repaired with a margin of 25%: on top-route-7 sign-off found 70 pins over the limit
# besides the record links, on band nets that routed up to twice their placement length behind
# weak drivers (coef[99]: 127 um between its pins, 263 um routed from a NOR2x1, 476 ps of slew at
# SS), where a margin of 10% had left them alone.
buffer_ports
repair_design -slew_margin 25 -cap_margin 10 -max_wire_length $top_max_wire
legalize
estimate_parasitics -placement
report_step "repair design"

# Placement estimates miss what routing adds to the long top-level wires: on top-route-6 setup
# read +8.7 ps here and -100.5 ps on the extracted detailed routes, where the tex_data paths from
# the column registers (a NAND2x1 left on a long wire) and the tile scan inputs (weak repeaters)
# had lost over 100 ps each. Timing is repaired here with a margin of 40 ps against that loss.
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 10000
legalize
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_step "repair timing"

# REPORTS
proc report_to {file script} {
    sta::redirect_file_begin $::reports/$file
    uplevel 1 $script
    sta::redirect_file_end
}
report_to 3_place_setup_ss.rpt { report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
report_to 3_place_hold_ff.rpt { report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 }
report_to 3_place_electrical.rpt { report_check_types -max_slew -max_capacitance -max_fanout -violators }
report_to 3_place_area.rpt { report_design_area; report_cell_usage }
report_step "placed"

write_db $build/3_place.odb
write_def $build/3_place.def
