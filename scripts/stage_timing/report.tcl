source $::env(ROOT)/flow/common/platform.tcl
foreach lib [corner_libs SS LVT] { read_liberty $lib }
read_verilog $::env(OUT_DIR)/netlist.v
link_design $::env(DESIGN)

set period $::env(PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty 28 [get_clocks clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_L -pin QN -from_pin CLK $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]

# STAGE GROUPS
# With STAGE_BY=depth (the default for a single unit) a register's stage is its
# depth behind the inputs: one more than the deepest register in its fan-in.
# Synthesis names flops after whichever alias of the register survives, so this
# count is more reliable than the names. With STAGE_BY=names (for the tile) the
# group is the instance path plus the stage prefix of the name, and registers
# without one are grouped under their own base name.
set flops [all_registers -edge_triggered]
set stage_by [expr {[info exists ::env(STAGE_BY)] ? $::env(STAGE_BY) : "depth"}]

proc group_by_name {name} {
  regsub {\$_.*$} $name {} base
  regsub {\[[0-9]+\]$} $base {} base
  if {[regexp {^(.*)(stage[0-9]+)_[^.]*$} $base -> path stage]} {
    return "$path$stage"
  }
  return $base
}

set depth [dict create]
if {$stage_by eq "depth"} {
  set sources [dict create]
  foreach flop $flops {
    set name [get_full_name $flop]
    dict set depth $name 1
    set from {}
    foreach pin [get_pins -quiet -of_objects $flop -filter "direction == input"] {
      if {[get_property $pin is_clock]} { continue }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        set start_name [get_full_name $start]
        if {[string first / $start_name] < 0} { continue }
        lappend from [get_full_name [get_cells -of_objects $start]]
      }
    }
    dict set sources $name [lsort -unique $from]
  }
  for {set pass 0} {$pass < 64} {incr pass} {
    set changed 0
    dict for {name from} $sources {
      set level 1
      foreach source $from {
        if {$source eq $name} { continue }
        set level [expr {max($level, [dict get $depth $source] + 1)}]
      }
      if {$level != [dict get $depth $name] && $level <= 64} {
        dict set depth $name $level
        set changed 1
      }
    }
    if {!$changed} { break }
  }
}

set worst [dict create]
set start [dict create]
foreach flop $flops {
  set name [get_full_name $flop]
  if {$stage_by eq "depth"} {
    set group "stage[dict get $depth $name]"
  } else {
    set group [group_by_name $name]
  }
  foreach pin [get_pins -quiet -of_objects $flop -filter "direction == input"] {
    if {[get_property $pin is_clock]} { continue }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} { continue }
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
      dict set start $group $name
    }
  }
}

puts [format "%-44s %8s %8s  %s" group "delay" "slack" "worst endpoint"]
foreach group [lsort [dict keys $worst]] {
  set slack [dict get $worst $group]
  puts [format "%-44s %8.0f %8.0f  %s" $group [expr {$period - 28 - $slack}] $slack [dict get $start $group]]
}

# FANOUT
# Loads on every register output, counted as input pins on its net.
set heavy 0
set largest 0
foreach flop $flops {
  foreach pin [get_pins -quiet -of_objects $flop -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$loads > $largest} { set largest $loads }
    if {$loads > 16} {
      incr heavy
      if {$heavy <= 20} { puts "fanout $loads [get_full_name $pin]" }
    }
  }
}
puts "registers [llength $flops], largest register fanout $largest, over 16: $heavy"
