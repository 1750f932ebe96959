# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
# The budgets count from the ideal clock edge.
set core [list -clock clk]
set_input_delay {*}$core -max 380 [get_ports in_data]
set_input_delay {*}$core -min 0 [get_ports in_data]
set_output_delay {*}$core -max 425 [get_ports tex_data]
set_output_delay {*}$core -min 0 [get_ports tex_data]
