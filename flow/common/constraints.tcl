read_sdc $::env(SDC_FILE)

# SCAN ENABLE
# The flow leaves the scan enable free, so the shift paths into SI get hold
# repair too. Sign-off reads each mode's case analysis as written.
unset_case_analysis [get_ports $scan_enable]

# The enable is static through capture and shift runs at 10 ns, so its setup
# at the functional period is no real path. Its hold stays timed.
set_false_path -setup -from [get_ports $scan_enable]

# CELLS AND LAYERS
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
