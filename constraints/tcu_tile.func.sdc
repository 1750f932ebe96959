set_units -time ps -capacitance fF

# CLOCK CLK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds the scan enable low, which also keeps the clock gates on
# their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set data_inputs [get_ports {rst_n pix_valid pix_data[*] pix_epoch coef_data[*] mat_we mat_bank mat_index[*] mat_data[*]}]
set data_outputs [get_ports {res_valid res_data[*]}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 5 $data_outputs
set_load 5 $scan_outputs

# DESIGN RULES
set_max_fanout 16 [current_design]
set_max_transition 90 -clock_path [all_clocks]

# BAND INTERFACE
# Every input leaves a register in the top's band and crosses the top in the
# same cycle, and every output is captured by the top's output register after
# the OR of the tile results. The top is given 600 ps of each cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 600 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# SCAN INTERFACE
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
