# Extracts the routed wires with the kit's rules and annotates both corners.
# The kit has one rule set, so both corners read the same SPEF.
proc extract_routed {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {ss ff} { read_spef -corner $corner $spef }
}

# Router markers on the block, by type
proc count_route_markers {file} {
  set total 0
  set types {}
  foreach category [[ord::get_db_block] getMarkerCategories] {
    foreach sub [$category getMarkerCategories] {
      set count [llength [$sub getMarkers]]
      if {$count} { dict incr types [$sub getName] $count }
      incr total $count
    }
    incr total [llength [$category getMarkers]]
  }
  set channel [open $file w]
  puts $channel "router markers $total"
  dict for {type count} $types { puts $channel "  $type $count" }
  close $channel
  return $total
}
