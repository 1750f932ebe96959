# The floorplan draws each north-edge pin as a sliver of its layer's minimum
# width. On M4 and M6, whose tracks run east-west, the router finds no
# access point in such a pin (DRT-0074), since a via's landing is wider than
# the pin. Each pin is widened about its centre to the landing of the via
# from the layer below, which keeps the centre on the track that the top
# reaches it by.
proc widen_pins {widths} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $widths $layer]} continue
        set half [expr {int(round([dict get $widths $layer] * [$block getDbUnitsPerMicron] / 2.0))}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box xMax] - [$box xMin] >= 2 * $half} continue
        set status [$bpin getPlacementStatus]
        set y_low [$box yMin]
        set y_high [$box yMax]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
          [expr {$centre - $half}] $y_low [expr {$centre + $half}] $y_high
        $bpin setPlacementStatus $status
        incr count
      }
    }
  }
  puts "widen_pins: $count pins widened"
}
