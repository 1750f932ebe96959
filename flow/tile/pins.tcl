# The floorplan draws each north-edge pin on M4 and M6 as a sliver across
# the layer's direction. Both layers take only rectangles of the widths in
# their width table, in their own direction and on track, so a via landing
# in such a pin breaks the rule and the router finds no access point
# (DRT-0074). Each pin is redrawn along its layer on the last track below
# the die edge, with the same centre, which stays on the track that the top
# reaches it by. The lengths are the layers' minimum area, because a via
# landing off the centre lengthens a pin towards its neighbour.
proc pins_on_track {lengths} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die_top [[$block getDieArea] yMax]

  foreach {name length} $lengths {
    set layer [$tech findLayer $name]
    set half_width [expr {[$layer getWidth] / 2}]
    set track_y 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y + $half_width <= $die_top && $y > $track_y} { set track_y $y }
    }
    set half_length($name) [expr {int(round($length * $dbu / 2.0))}]
    set band($name) [list [expr {$track_y - $half_width}] [expr {$track_y + $half_width}]]
  }

  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {![info exists band($name)]} continue
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set status [$bpin getPlacementStatus]
        odb::dbBox_destroy $box
        lassign $band($name) y_low y_high
        odb::dbBox_create $bpin [$tech findLayer $name] \
          [expr {$centre - $half_length($name)}] $y_low [expr {$centre + $half_length($name)}] $y_high
        $bpin setPlacementStatus $status
        incr count
      }
    }
  }
  puts "pins_on_track: $count pins redrawn"
}
