read_db $::env(ODB)

# Every cell stays in, taps, decaps and fill included, as LVS takes the netlist.
write_verilog -include_pwr_gnd $::env(NETLIST).partial
file rename -force $::env(NETLIST).partial $::env(NETLIST)
