# Tile constraints without the output budgets, which leaves every output
# unconstrained. The place gate must fail on it.
set_units -time ps -capacitance fF
create_clock -name clk -period 943 [get_ports clk]
set_input_delay -clock clk -max 600 [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -min 0 [delete_from_list [all_inputs] [get_ports clk]]
