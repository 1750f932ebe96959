# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 40
set clock_max_fanout 16

# REPAIR MARGINS AFTER THE TREE
set cts_setup_margin 15
set hold_margin 10
set port_hold_margin 6

# Splits every tree buffer that drives more than limit sinks into copies on
# the same input net, each taking the sinks of one vertical strip. Copies
# leave the upstream load one buffer higher and the leaf delay lower, which
# moves skew by a few picoseconds only.
proc split_clock_fanout {limit} {
  set total 0
  while {[set count [split_clock_pass $limit]] > 0} { incr total $count }
  puts "split_clock_fanout: $total nets split"
}

# A copy adds a load upstream, so the caller repeats until nothing is split.
proc split_clock_pass {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $sinks] <= $limit} continue
    set buffer [$driver getInst]
    if {![string match clkbuf_* [$buffer getName]]} continue

    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set size [expr {int(ceil([llength $sinks] / double($groups)))}]
    set sinks [lsort -integer -index 0 $sinks]
    set input [[$buffer findITerm A] getNet]
    for {set group 1} {$group < $groups} {incr group} {
      set name [$buffer getName]_split$group
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      set strip [odb::dbNet_create $block [$net getName]_split$group]
      $strip setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $strip
      set sum_x 0
      set sum_y 0
      set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $strip
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $copy setPlacementStatus PLACED
    }
    puts "split [$net getName]: [llength $sinks] sinks over $groups buffers"
    incr count
  }
  return $count
}

# Latency of every register clock pin at each corner, and the fanout and
# slew of the tree, written to file.
proc report_clock_tree {file} {
  lassign [::clock_arrival::measure clk] name pins means
  set channel [open $file w]
  if {![dict size $means]} {
    close $channel
    error "report_clock_tree: clock $name is not propagated"
  }
  foreach corner [dict keys $means] {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend times [expr {1e12 * [dict get $corners $corner]}] }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-4s insertion mean %6.1f ps  min %6.1f  max %6.1f  skew %5.1f ps  (%d pins)" \
      $corner [expr {1e12 * [dict get $means $corner]}] $low $high [expr {$high - $low}] [llength $times]]
  }

  set worst_fanout 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout > $worst_fanout} { set worst_fanout $fanout; set worst_net [$net getName] }
  }
  puts $channel "largest clock net fanout $worst_fanout ($worst_net)"

  set worst_slew 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
  }
  puts $channel [format "worst register clock slew %.1f ps (%s)" $worst_slew $worst_pin]
  close $channel
  puts [read [open $file]]
}

# Input ports reach their registers at the mean clock arrival with no delay
# of their own, and the registers under the crowded pin corner lie on gated,
# later branches. Hold buffers there find no room, so the port buffer itself
# is swapped for the smallest hold cell that meets hold and keeps setup.
proc slow_input_buffers {margin setup_floor} {
  set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set count 0
  foreach port [all_inputs -no_clocks] {
    set loads [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set buffer [get_cells -of_objects $loads]
    set original [get_property $buffer ref_name]
    if {![string match BUF* $original]} continue
    set output [get_pins -of_objects $buffer -filter "direction == output"]
    if {[get_property $output slack_min] >= $margin} continue

    set chosen $original
    foreach cell $cells {
      replace_cell $buffer $cell
      if {[get_property $output slack_max] < $setup_floor} break
      set chosen $cell
      if {[get_property $output slack_min] >= $margin} break
    }
    replace_cell $buffer $chosen
    if {$chosen ne $original} { incr count }
  }
  puts "slow_input_buffers: $count port buffers swapped"
}

# Hold inside the tile is repaired to the full margin first, with the port
# paths set aside, and the port paths then to their own margin. A port stem
# also feeds early-clocked registers (mat_data into the matrix banks), so a
# slower port buffer must leave 60 ps of setup: with 30 ps the hold buffers
# added after it left those paths 3 to 6 ps short once routed. Setup is then
# repaired once more, which upsizes the banks' fanout buffers.
proc repair_hold {} {
  global hold_margin port_hold_margin cts_setup_margin
  set inputs [all_inputs -no_clocks]
  set_false_path -hold -from $inputs
  repair_timing -hold -hold_margin $hold_margin
  unset_path_exceptions -hold -from $inputs
  slow_input_buffers $port_hold_margin 60
  repair_timing -hold -hold_margin $port_hold_margin
  repair_timing -setup -setup_margin $cts_setup_margin
}
