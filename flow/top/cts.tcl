source $::env(FLOW_DIR)/top/read.tcl
source $::env(FLOW_DIR)/top/clock.tcl
read_db $build/3_place.odb
read_top_sdc
set_top_rc
set_top_dont_use
set reports $build/reports
estimate_parasitics -placement

proc report_step {name} {
    puts [format "%s: setup WNS at SS %.1f ps, TNS %.0f ps, hold WNS at FF %.1f ps, %d instances" $name \
        [worst_slack -max -corner ss] [total_negative_slack -max -corner ss] [worst_slack -min -corner ff] \
        [llength [get_cells *]]]
}

# PORT BUFFER
# The port's driver would otherwise see the wire to the root of the tree, which sits in the band.
set root_net [buffer_clock_port clk BUFx16f_ASAP7_75t_L]

# BANKS AND TILES OFF THE TREE
# The builder would put the banks and the tiles on one macro tree with the clock gates, and
# balance the gates against the tiles' insertion. The banks hang on the register tree afterwards
# and the tiles get their own H-tree.
set bank_pins [unhook_clock_pins fakeram7_64x256 clk]
set tile_pins [unhook_clock_pins tcu_tile clk]

# CLOCK GATES
size_clock_gates

# REGISTER TREE
# The band is six times as wide as it is tall. With clusters of 12 sinks within 40 um, the builder's
# last level left leaf buffers up to 127 um from their branch, and repeaters on those wires made
# the collector's tex_data registers at the east end late: on one placement the port registers
# spread from 372.6 to 462.6 ps at SS (sign-off read 78.3 ps of port register skew on such a tree).
# Clusters of 8 within 25 um, with the builder's own repair of long clock nets, gave 340.2 to
# 371.8 ps there, and 74.6 ps of spread over all registers against 114.8.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 25 \
    -distance_between_buffers 60 -apply_ndr none -repair_clock_nets
hang_on_register_leaves $bank_pins

# CLOCK GATE OUTPUTS
# The wires from the pixel clock gates to their subtrees get repeaters (see repeat_gate_outputs).
# Beyond 90 um that is the two pixel gates' (106 and 119 um on top-cts-6); the coefficient and
# gradient gates' 63 to 75 um stay whole, since a repeater would clock the coefficient registers,
# which start the column buses' longest paths, about 20 ps later. Set in the ECO stage on
# top-route-7, the repeaters made the pixel registers' clocks later than routing and the ECO's hold
# repair had seen them, and six of their scan inputs missed hold by 5.7 ps at sign-off; set here,
# the tree's repair, routing and the ECO all see them.
repeat_gate_outputs 90 60 BUFx12f_ASAP7_75t_L
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
# Placement estimates of the leaves' wires fall short of the extracted ones (a leaf below bank 0
# read 85.5 ps at SS on the routes of top-route-6's ECO stage), so the leaves are sized here
# against 50 ps, and again in the ECO stage against 60 ps on the extraction. A second pass takes
# the clock gates whose subtree roots the first pass made larger.
strengthen_clock_drivers 50
strengthen_clock_drivers 50
report_port_registers

# TILE TREE
# The tile pins lead the band's registers by the tile's insertion at SS.
set ::clock_tree_built 1
read_top_sdc
set_propagated_clock [all_clocks]
set insertion_ss [tile_insertion ss]
set insertion_ff [tile_insertion ff]
puts [format "tile insertion: %.1f ps at SS, %.1f ps at FF" $insertion_ss $insertion_ff]
set tile_root [build_tile_tree $tile_pins BUFx12f_ASAP7_75t_L $root_net]
align_tile_tree $tile_root $root_net BUFx4_ASAP7_75t_L $insertion_ss 40
estimate_parasitics -placement
restitch_by_leaf {0 1 2 3 4 5 6 7}
isolate_scan_loads 20 BUFx2_ASAP7_75t_L
legalize
write_db $build/4_1_tree.odb

# TIMING ON THE BUILT TREE
# Port budgets follow the tree, so the constraints are read again.
read_top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_top_clock $reports/4_1_tree.clock.txt
report_step "clock tree"

# REPAIR
# The top reads its own hold 4 to 6 ps worse in flat timing than on the tile's views, so hold is
# repaired with a 6 ps margin. On the same placement a 12 ps margin took 12,717 buffers and 6 ps
# took 10,969, nearly all of them on the chains' SI pins. Timing repair keeps the repeaters that
# placement set on long wires: removing one merged a scan input's two halves into a 292 um wire
# to its tile, with 577 ps of slew at the tile's pin.
# Setup is repaired with the margin that placement keeps for routing (see place.tcl), and once
# more after hold repair with half of it.
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_buffer_removal
repair_hold_with_delay_cells -hold_margin 6 -allow_setup_violations -max_buffer_percent 30
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_buffer_removal
legalize
check_placement -verbose
global_connect
estimate_parasitics -placement
report_top_clock $reports/4_cts.clock.txt
report_port_registers
report_step "repaired"

proc report_to {file script} {
    sta::redirect_file_begin $::reports/$file
    uplevel 1 $script
    sta::redirect_file_end
}
report_to 4_cts_setup_ss.rpt { report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
report_to 4_cts_hold_ff.rpt { report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 }
report_to 4_cts_area.rpt { report_design_area; report_cell_usage }

write_db $build/4_cts.odb
