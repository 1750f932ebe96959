# CLOCKS
create_clock -name clk -period 943 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty 100 [get_clocks ring_clk]

# The flow leaves scan_en free so that shift paths get hold repair along with functional ones.
if {[info exists ::scan_enable_free] && $::scan_enable_free} {
    # scan_en is timed against clk, and only shift, where both clocks run at 10 ns, sees it reach the ring node
    set_false_path -from [get_ports scan_en] -to [get_clocks ring_clk]
} else {
    # functional capture only: scan_en is held low outside test
    set_case_analysis 0 [get_ports scan_en]
}

# CLOCK TREE TRANSITION
# About a tenth of the core period, measured on the final layout by the project's own check.
set_max_transition 90 -clock_path [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_other [expr {0.4 * [get_property [get_clocks clk] period]}]
set ring_other [expr {0.4 * [get_property [get_clocks ring_clk] period]}]

# input interface
set_input_delay {*}$core -max 380 [get_ports {in_valid in_first in_last in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_first in_last in_data[*]}]
set_output_delay {*}$core -max 380 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# texture address unit
set_input_delay {*}$core -max 425 [get_ports tex_credit]
set_input_delay {*}$core -min 0 [get_ports tex_credit]
set_output_delay {*}$core -max 425 [get_ports {tex_valid tex_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tex_valid tex_data[*]}]

# matrix ring
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# The resets are asynchronous and bounded by their set_max_delay below, so their delay only
# gives the synchronizer's first stage a clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# scan: chain 7 is the ring chain, every other chain runs on clk
set ring_scan_in [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]
set core_scan_in {}
set core_scan_out {}
foreach direction {in out} {
    foreach port [get_ports scan_${direction}\[*\]] {
        if {[get_full_name $port] ne "scan_${direction}\[7\]"} { lappend core_scan_$direction $port }
    }
}

set_input_delay {*}$core -max $core_other [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$ring -max $ring_other $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$core -max $core_other $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max $ring_other $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# CROSSINGS
# Each crossing ends on the first stage of a two-flop synchronizer or on a register that reads
# only while the synchronized request is high. Each is bounded to one functional core cycle from
# the launching edge, and has no hold check because the two sides are never phase-related.
set crossing_bound 943

# rst_n is asynchronous at the pin and enters the core only through its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.meta_q*/D}]
# hold on the asynchronous core reset means nothing at the synchronizer
set_false_path -hold -from [get_ports rst_n] -to [get_pins {u_reset.u_sync.meta_q*/D}]

# ring_rst_n is asynchronous at the pin and enters the ring node only through its synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset_sync.meta_q*/D}]
# hold on the asynchronous ring reset means nothing at the synchronizer
set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins {u_ring_reset_sync.meta_q*/D}]

# commit request, a level from the ring node into the core's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins {u_matrix.u_request_sync.meta_q*/D}]
# the request is a level, so a hold miss only moves it by one core cycle
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_matrix.u_request_sync.meta_q*/D}]

# acknowledgement, a level from the core into the ring node's synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_pins {u_ring.u_acknowledge_sync.meta_q*/D}]
# the acknowledgement is a level, so a hold miss only moves it by one ring cycle
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_ring.u_acknowledge_sync.meta_q*/D}]

# The shadow matrix is locked from the commit until the acknowledgement returns, and the core
# reads it only while it sees the request, so it never changes while it is sampled.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {shadow[*]*}] -to [get_clocks clk]
# the locked shadow is static during every read
set_false_path -hold -from [get_cells {shadow[*]*}] -to [get_clocks clk]
