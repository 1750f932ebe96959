set stage_dir [file dirname [file normalize [info script]]]
source $stage_dir/config.tcl
set build_dir $::env(BUILD_DIR)
source $stage_dir/../common/open.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_verilog $build_dir/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The core is sized for the netlist that is placed, so every flop counts at the
# size of the scan flop that replaces it.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [$db getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

set core_area [expr {$cell_area / $utilization}]
set core_height [expr {(-$width_over_height + sqrt($width_over_height ** 2 + 4 * $core_area)) / 2}]
set core_height [expr {round($core_height / (2 * $row_height)) * 2 * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# Signal pins go on the north edge within pin_span of the west corner, in bus
# order, on a vertical layer and on its tracks. The router reaches a pin on a
# horizontal layer across this edge from no side (DRT-0073 at the top).
set tech [$db getTech]
foreach layer $pin_layers {
  if {[[$tech findLayer $layer] getDirection] ne "VERTICAL"} { error "pin layer $layer is not vertical" }
  set grid_of($layer) [$block findTrackGrid [$tech findLayer $layer]]
}

proc track_x {layer x} {
  global grid_of dbu
  set best {}
  foreach position [$grid_of($layer) getGridX] {
    if {$best eq "" || abs($position - $x * $dbu) < abs($best - $x * $dbu)} { set best $position }
  }
  return [expr {double($best) / $dbu}]
}

proc pin_width {layer} {
  global tech dbu
  return [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
}

set ordered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set name [$bterm getName]
  if {$name eq $clock_port} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  set group [lsearch -exact $port_order $base]
  if {$group < 0} { error "port $name has no place in port_order" }
  lappend ordered [list $group [expr {$bit eq "" ? 0 : $bit}] $name]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]

# Snapping moves a pin by up to half a track, so the span keeps one track of
# the coarsest grid in hand at its east end.
set coarsest 0.0
foreach layer $pin_layers {
  set positions [lrange [lsort -integer [$grid_of($layer) getGridX]] 0 1]
  set coarsest [expr {max($coarsest, double([lindex $positions 1] - [lindex $positions 0]) / $dbu + [pin_width $layer])}]
}
set die_top $die_height
set clock_x [expr {$die_width / 2}]
set first_x $core_margin
set last_x [expr {min($pin_span, $die_width - $core_margin) - $coarsest}]
set skip [expr {($clock_x > $first_x && $clock_x < $last_x) ? 2 * $clock_keepout : 0}]
set pin_count [llength $ordered]
set pitch [expr {($last_x - $first_x - $skip) / ($pin_count - 1)}]

set used {}
set index 0
foreach entry $ordered {
  set name [lindex $entry 2]
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  set depth [dict get $pin_depth $layer]
  set x [expr {$first_x + $index * $pitch}]
  if {$skip > 0 && $x > $clock_x - $clock_keepout} { set x [expr {$x + $skip}] }
  set x [track_x $layer $x]
  if {[dict exists $used $layer,$x]} { error "pins $name and [dict get $used $layer,$x] share a track on $layer" }
  dict set used $layer,$x $name
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - $depth / 2}]] \
    -pin_size [list [pin_width $layer] $depth]
  incr index
}

set clock_layer [lindex $pin_layers 0]
set depth [dict get $pin_depth $clock_layer]
place_pin -pin_name $clock_port -layer $clock_layer \
  -location [list [track_x $clock_layer $clock_x] [expr {$die_top - $depth / 2}]] \
  -pin_size [list [pin_width $clock_layer] $depth]

# TAPS
# The distance is the kit's own, read from its tap script.
set channel [open $platform_dir/openRoad/tapcell.tcl]
regexp -- {-distance\s+([0-9.]+)} [read $channel] -> tap_distance
close $channel
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# REPORT
set report [open $build_dir/reports/floorplan.txt w]
puts $report "cell area with scan flops  [format %.1f $cell_area] um2"
puts $report "core                       [format %.3f $core_width] x [format %.3f $core_height] um"
puts $report "die                        [format %.3f $die_width] x [format %.3f $die_height] um"
puts $report "utilization                [format %.1f [expr {100 * $cell_area / ($core_width * $core_height)}]] %"
puts $report "signal pins                $pin_count at [format %.3f $pitch] um, from x [format %.3f $first_x] to [format %.3f [expr {$first_x + ($pin_count - 1) * $pitch + $skip}]] um"
foreach layer $pin_layers {
  set count [llength [lsearch -all [dict keys $used] $layer,*]]
  puts $report "pins on $layer                  $count"
}
puts $report "tap distance               $tap_distance um"
close $report
puts [read [open $build_dir/reports/floorplan.txt]]

write_stage $build_dir/2_floorplan.odb
