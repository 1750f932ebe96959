set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/platform.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# The estimate needs the cells' pins only, so the slow corner alone is read.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS {LVT SLVT}] [macro_lib fakeram7_64x256] $::env(TILE_LIB)] { read_liberty $lib }
read_db $::env(ODB)

# NETLIST
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match *FILLER* $name] || [string match DECAP* $name] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# PLACEMENT ESTIMATE
# The same wire and layer figures as the top's own stages, so the estimate
# matches what the flow timed before routing.
source $script_dir/../flow/common/rc.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate: [llength [get_nets *]] nets written to $::env(SPEF)"
