set_units -time ps -capacitance fF

# CLOCK CLK
create_clock -name clk -period 943 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# DESIGN RULES
# A design-wide limit only, which holds no clock path to a limit of its own
set_max_transition 320 [current_design]
