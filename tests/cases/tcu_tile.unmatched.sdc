# Tile constraints with one clause that names a pin the tile does not have.
# The place gate must fail on it.
source constraints/tcu_tile.func.sdc
set_max_delay 500 -to [get_pins u_missing/D]
