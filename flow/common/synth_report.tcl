set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set macros {}
source [file dirname [file normalize [info script]]]/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)

# SETUP AT SS, NO WIRES
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $build_dir/reports/synth_timing.txt
set worst [sta::worst_slack -corner ss -max]
set area 0
set cells 0
foreach inst [get_cells *] {
  incr cells
  set area [expr {$area + [get_property [get_lib_cells -of $inst] area]}]
}
puts "synth $design: cells $cells, area [format %.1f $area] um2, worst setup slack at SS [format %.1f $worst] ps"
