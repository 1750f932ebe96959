set script_dir [file dirname [file normalize [info script]]]
source $script_dir/../flow/common/platform.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set started [clock milliseconds]

proc elapsed {} { return [format %.0f [expr {([clock milliseconds] - $::started) / 1000.0}]] }

# PORT BUDGETS AT THE TOP
# The SDC counts its port budgets from the mean clock arrival at the registers that the session
# sees, and the sign-off sees the top with its tiles and banks as macros. Read in the flat session,
# the mean takes in the tiles' registers and moves every budget. So the budgets are set in an
# openroad session of the top alone, which leaves out macros as the sign-off does, and written
# out resolved for the flat session. The mean is measured on the propagated tree, so the SDC is
# read after the parasitics.
if {$::env(SESSION) eq "budgets"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat [corner_libs $corner {LVT SLVT}] [macro_lib fakeram7_64x256] $::env(TILE_LIB)] { read_liberty $lib }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $::env(TILE_LEF)] { read_lef $lef }
  read_verilog $::env(TOP_NETLIST)
  link_design tcu_top
  read_spef $::env(TOP_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "budgets: $clock counts from $pin"
  }
  write_sdc -no_timestamp -digits 6 $::env(BUDGETS)
  puts "budgets: written to $::env(BUDGETS) at [elapsed] s"
  exit
}

# LIBRARIES
# One corner in the session, because clock latencies of several corners mix.
suppress_msg 1212
foreach lib [concat [corner_libs $corner {LVT SLVT}] [macro_lib fakeram7_64x256]] { read_liberty $lib }

# NETLISTS
# The tile's own netlist makes its 16 instances real gates. No tile Liberty is
# read, so a missing module stops the link.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -no_black_boxes tcu_top
set tiles [get_cells -quiet -filter "ref_name == tcu_tile" *]
if {[llength $tiles] != $::env(TILES)} {
  error "found [llength $tiles] tcu_tile instances, expected $::env(TILES)"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} { error "[get_full_name $tile] is not linked to the tile netlist" }
}
set cells [sta::network_leaf_instance_count]
puts "flat: linked $cells cells at [elapsed] s"

# PARASITICS
# The top's SPEF goes first and once only. Read again after the tiles', it
# leaves every net that crosses into a tile partly unannotated.
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "flat: parasitics read at [elapsed] s"

# ANNOTATION
# A driver whose net has no other pin (dummy clock loads, tie cells, spare
# rebuffers) carries no wire and is left out of the count.
set annotation [file rootname $report].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set section ""
set unannotated {}
set floating 0
set partial {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set section full; continue }
  if {[regexp {^Found \d+ partially unannotated drivers} $line]} { set section partial; continue }
  if {$line eq ""} continue
  if {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin_error port [get_ports $name]] }
    if {$pin eq ""} { error "annotation report names an unknown pin $name" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
      incr floating
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
    continue
  } else {
    error "unparsed annotation line: $line"
  }
}
close $channel
if {$section ne "partial"} { error "annotation report is incomplete" }

# CONSTRAINTS
# Every port delay must count from a register of the top's own. One without a reference pin
# would count from the ideal edge.
set channel [open $::env(BUDGETS)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set references {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} {
    error "port delay without a reference pin: $line"
  }
  dict set references $clock $name 1
}
if {![dict size $references]} { error "no port delay in $::env(BUDGETS)" }

set registers {}
foreach pin [all_registers -clock_pins] { dict set registers [get_full_name $pin] 1 }
dict for {clock names} $references {
  foreach name [dict keys $names] {
    set inside 0
    foreach tile $tiles {
      if {[string first "[get_full_name $tile]/" $name] == 0} { set inside 1 }
    }
    if {$inside || ![dict exists $registers $name]} {
      error "port budgets of $clock count from $name, which is not a register clock pin of the top"
    }
  }
}

read_sdc $::env(BUDGETS)
set_propagated_clock [all_clocks]
puts "flat: constraints read at [elapsed] s"

# PATHS
proc figure {value} {
  if {abs($value) > 1e20} { return none }
  return [format %.1f $value]
}

set setup_wns [figure [sta::worst_slack -max]]
set setup_tns [figure [sta::total_negative_slack -max]]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [figure [sta::worst_slack -min]]
set hold_tns [figure [sta::total_negative_slack -min]]
set hold_count [sta::endpoint_violation_count min]
puts "flat: timed at [elapsed] s"

set channel [open $report w]
puts $channel "Flat timing of tcu_top, corner $corner, mode $mode"
puts $channel "netlists  $::env(TOP_NETLIST) $::env(TILE_NETLIST)"
puts $channel "top SPEF  $::env(TOP_SPEF)"
if {$::env(TOP_PARASITICS) ne "signoff"} {
  puts $channel "           ESTIMATED FROM PLACEMENT, NOT SIGN-OFF PARASITICS"
}
puts $channel "tile SPEF $::env(TILE_SPEF) on [llength $tiles] instances"
puts $channel "SDC       $::env(SDC), budgets set at the top in $::env(BUDGETS)"
dict for {clock names} $references {
  foreach name [dict keys $names] { puts $channel "port budgets of $clock count from $name" }
}
puts $channel ""
puts $channel [format "%-34s %8d" "leaf cells" $cells]
puts $channel [format "%-34s %8d" "unannotated drivers with loads" [llength $unannotated]]
puts $channel [format "%-34s %8d" "partially annotated drivers" [llength $partial]]
puts $channel [format "%-34s %8d" "drivers without loads" $floating]
foreach name [lrange [concat $unannotated $partial] 0 19] { puts $channel "  $name" }
puts $channel ""
puts $channel [format "%-34s %8s ps" "setup WNS" $setup_wns]
puts $channel [format "%-34s %8s ps" "setup TNS" $setup_tns]
puts $channel [format "%-34s %8d" "setup violating endpoints" $setup_count]
puts $channel [format "%-34s %8s ps" "hold WNS" $hold_wns]
puts $channel [format "%-34s %8s ps" "hold TNS" $hold_tns]
puts $channel [format "%-34s %8d" "hold violating endpoints" $hold_count]
puts $channel ""
close $channel

sta::redirect_file_append_begin $report
puts "SETUP"
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 -fields {slew cap fanout} -digits 1
puts "HOLD"
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# SUMMARY
set memory [format %.2f [expr {[sta::memory_usage] / 1e9}]]
puts [format "flat: corner %s mode %s setup_wns %s setup_tns %s setup_violations %d hold_wns %s hold_tns %s hold_violations %d unannotated %d partial %d floating %d cells %d memory_gb %s seconds %s" \
  $corner $mode $setup_wns $setup_tns $setup_count $hold_wns $hold_tns $hold_count \
  [llength $unannotated] [llength $partial] $floating $cells $memory [elapsed]]
