# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl

# The kit estimates clock wires at 51 ohm/um. The tree is routed on M5 and
# above, so M5's figure is used instead.
set_wire_rc -clock -layer M5
