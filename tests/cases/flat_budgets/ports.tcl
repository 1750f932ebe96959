# Port slacks of the flat case under one SDC. Read straight into this session, the case's own
# SDC takes the tiles' registers into its mean clock arrival.
source flow/common/platform.tcl
set case $::env(CASE)
suppress_msg 1212
foreach lib [concat [corner_libs FF {LVT SLVT}] [macro_lib fakeram7_64x256]] { read_liberty $lib }
read_verilog $case/tcu_tile.v
read_verilog $case/tcu_top.v
link_design -no_black_boxes tcu_top
read_spef $case/tcu_top.spef
foreach tile [get_cells -filter "ref_name == tcu_tile" *] {
  read_spef -path [get_full_name $tile] tests/cases/tcu_tile.unannotated.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

foreach name [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $name ,] clock pin
  puts "ports: budgets of $clock count from $pin"
}
puts [format "ports: tex_data setup %.1f ps, in_data hold %.1f ps" \
  [get_property [get_ports tex_data] slack_max] [get_property [get_pins beat_q/D] slack_min]]
