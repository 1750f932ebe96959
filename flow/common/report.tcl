# Stage summary written to reports/<stage>.txt and the log
proc report_stage {stage} {
  global build_dir slvt_limit
  set file $build_dir/reports/$stage.txt
  set setup [sta::worst_slack -corner ss -max]
  set tns [sta::total_negative_slack -corner ss -max]
  set hold [sta::worst_slack -corner ff -min]
  lassign [slvt_share] slvt total
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set channel [open $file w]
  puts $channel [format "%-28s %10.1f ps" "setup WNS (SS)" $setup]
  puts $channel [format "%-28s %10.1f ps" "setup TNS (SS)" $tns]
  puts $channel [format "%-28s %10.1f ps" "hold WNS (FF)" $hold]
  puts $channel [format "%-28s %10d" "standard cells" $total]
  puts $channel [format "%-28s %10.1f %%  (limit %.0f %%)" "SLVT share" [expr {100.0 * $slvt / max($total, 1)}] [expr {100 * $slvt_limit}]]
  puts $channel [format "%-28s %10.1f um2" "cell area" $area]
  puts $channel [format "%-28s %10.1f %%" "utilization" [expr {100 * $area / $core_area}]]
  close $channel
  puts "$stage summary"
  puts [read [open $file]]

  report_checks -corner ss -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/reports/$stage.setup.txt
  report_checks -corner ff -path_delay min -group_path_count 10 -fields {fanout cap slew} -digits 1 > $build_dir/reports/$stage.hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$stage.drv.txt
}
