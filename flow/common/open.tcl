set common_dir [file dirname [file normalize [info script]]]
source $common_dir/platform.tcl

set_thread_count $::env(THREADS)

# CORNERS
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach lib [corner_libs SS {LVT SLVT}] { read_liberty -corner ss $lib }
foreach lib [corner_libs FF {LVT SLVT}] { read_liberty -corner ff $lib }
foreach macro $macros {
  read_liberty -corner ss [macro_lib $macro]
  read_liberty -corner ff [macro_lib $macro]
}

proc read_stage {odb} {
  global common_dir platform_dir
  read_db $odb
  source $common_dir/rc.tcl
}

proc write_stage {odb} {
  write_db $odb.partial
  file rename -force $odb.partial $odb
}

# SLVT cells over all standard cells, taps and fill left out
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $total]
}
