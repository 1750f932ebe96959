set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/platform.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set report $::env(REPORT)

# LIBRARIES
# One corner in the session, because clock latencies of several corners mix.
source $platform_dir/liberty_suppressions.tcl
set libs [corner_libs $corner {LVT SLVT}]
if {$::env(LEVEL) eq "top"} {
  lappend libs [macro_lib fakeram7_64x256] $::env(TILE_LIB)
}
foreach lib $libs { read_liberty $lib }

# LAYOUT AND PARASITICS
read_db $::env(ODB)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE)} {
  source $script_dir/../flow/common/rc.tcl
  estimate_parasitics -placement
  set parasitics "ESTIMATED FROM PLACEMENT, NOT SIGN-OFF PARASITICS"
} else {
  error "no SPEF given"
}

set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]

# LIMITS
# The limits are taken from the constraints as the timer holds them, so a
# limit set in a sourced file or under a condition counts too.
set written [file rootname $report].sdc
write_sdc $written
set channel [open $written]
set limits {}
foreach line [split [read $channel] \n] {
  if {![regexp {^set_max_transition\s+(.*)$} $line -> words]} continue
  if {![regexp {(^|\s)-clock_path(\s|$)} $words]} continue
  if {![regexp {\s(-?[0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} " $words" -> value clocks]} {
    error "unparsed limit: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} { dict set limits $clock $value }
  }
}
close $channel
if {![dict size $limits]} { error "the constraints set no set_max_transition -clock_path limit" }
foreach clock [all_clocks] {
  if {![dict exists $limits [get_name $clock]]} { error "clock [get_name $clock] has no -clock_path limit" }
}

# CLOCK NETWORK
# Every pin that the timer places on a clock network, from the source ports
# through buffers, inverters, gates and muxes to the register and macro pins.
proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in {fakeram7_64x256 tcu_tile}} { return "macro clock pin" }
  if {[get_property $pin is_register_clock]} { return "register clock pin" }
  if {[string match ICG* $master]} { return "clock gate pin" }
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
    return "buffer or inverter pin"
  }
  return "other cell pin"
}

set pins {}
foreach port [get_ports *] {
  set pin [sta::get_port_pin_error port $port]
  if {[sta::is_clock $pin]} { lappend pins [list $pin "clock port"] }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend pins [list $pin [pin_kind $pin]] }
}
if {![llength $pins]} { error "no pin is on a clock network" }

# SLEWS
set rows {}
set kinds {}
foreach entry $pins {
  lassign $entry pin kind
  set limit {}
  foreach clock [get_property $pin clocks] {
    set value [dict get $limits [get_name $clock]]
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  if {$limit eq ""} { set limit [tcl::mathfunc::min {*}[dict values $limits]] }
  set slew [get_property $pin slew_max]
  dict incr kinds $kind
  lappend rows [list [expr {$limit - $slew}] $slew $limit $kind [get_full_name $pin]]
}
set rows [lsort -real -index 0 $rows]
set over [llength [lsearch -all -inline -regexp $rows {^-}]]

# REPORT
set channel [open $report w]
puts $channel "Clock slew of $::env(LEVEL), corner $corner, mode $::env(MODE)"
puts $channel "layout  $::env(ODB)"
puts $channel "wires   $parasitics"
puts $channel "SDC     $::env(SDC)"
dict for {clock value} $limits { puts $channel [format "limit   %.1f ps on %s" $value $clock] }
puts $channel ""
dict for {kind count} $kinds { puts $channel [format "%-24s %7d" $kind $count] }
puts $channel [format "%-24s %7d" "over the limit" $over]
puts $channel ""
puts $channel [format "%8s %8s %8s  %-22s %s" slew limit slack kind pin]
set shown [expr {max($over, 20)}]
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  lassign $row slack slew limit kind name
  puts $channel [format "%8.1f %8.1f %8.1f  %-22s %s" $slew $limit $slack $kind $name]
}
close $channel

lassign [lindex $rows 0] slack slew limit kind name
puts [format "slew: level %s corner %s mode %s pins %d worst %.1f limit %.1f over %d at %s" \
  $::env(LEVEL) $corner $::env(MODE) [llength $pins] $slew $limit $over $name]
