add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails feed M5 and M6 in the band and channels. M7 runs over the tiles as well and
# drops onto their M6 pins. M8 and M9 cover the whole die, keep-out included.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock V6 and V8 arrays break the cut spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The tiles' supply pins are M6 straps. The core grid's M7 crosses them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells tcu_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# BANKS
# The banks' supply pins are M4 straps along their width, joined by the core grid's M5.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# PIN STRIPS
# The tiles' M5 pins are reached along M5 from the north, and an M5 strap ending on the tile's edge
# would short them. Each pin row gets an M5 obstruction 3 um deep for the grid alone.
set pin_strips {}
foreach box [tile_pin_strips 3.0] {
    lappend pin_strips [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] {*}$box]
}

pdngen
foreach strip $pin_strips { odb::dbObstruction_destroy $strip }
