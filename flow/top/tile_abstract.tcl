source $::env(FLOW_DIR)/common/platform.tcl
set_thread_count $::env(THREADS)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $::env(TILE_DB)

# Every routing layer that the tile uses is taken whole as an obstruction, as in the tile's own
# abstract, so the pins and obstructions are those that the final views will have.
file mkdir [file dirname $::env(TILE_EARLY_LEF)]
write_abstract_lef -bloat_occupied_layers $::env(TILE_EARLY_LEF).partial
file rename -force $::env(TILE_EARLY_LEF).partial $::env(TILE_EARLY_LEF)
puts "tile abstract: $::env(TILE_EARLY_LEF) from $::env(TILE_DB)"
