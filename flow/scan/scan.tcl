# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavour. Both give QN, so
# the functional netlist is unchanged. Any other register type has no scan
# twin and stops the flow.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $scan_enable]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(SDFH|ICG|TAPCELL)} $name]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
      if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { lappend refused "[$inst getName] ($name)" }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set pins {}
    foreach term {CLK D QN} { dict set pins $term [[$inst findITerm $term] getNet] }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {term net} $pins {
      if {$net ne "NULL"} { [$inst findITerm $term] connect $net }
    }
    [$inst findITerm SE] connect $enable_net
    incr swapped
  }
  if {[llength $refused]} { error "registers without a scan twin: [join $refused {, }]" }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan port $name not found" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAIN
# A flop's clock is traced back through clock gates, buffers and inverters to
# the port that drives it.
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [$inst getName] passes $master, which the scan trace does not follow"
    }
  }
  error "clock trace from [$net getName] is deeper than 64 cells"
}

# STITCH
# Chains are cut by location. A domain's flops are split into vertical strips
# of equal count, one chain a strip, west to east. Each chain runs south along
# the west half of its strip and back north along the east half, so both ends
# lie near the north edge, where the scan ports are.
proc scan_stitch {chains max_length sync_patterns report_file} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
  }

  set report [open $report_file w]
  puts $report [format "%-6s %-10s %7s  %s" chain clock flops "first / last"]
  foreach spec $chains {
    set clock [lindex $spec 0]
    set indices [lrange $spec 1 end]
    if {![dict exists $domains $clock]} { error "no scan flops on clock $clock" }
    set flops [lsort -integer -index 0 [dict get $domains $clock]]
    dict unset domains $clock
    set count [llength $flops]
    set strips [llength $indices]
    set start 0
    for {set strip 0} {$strip < $strips} {incr strip} {
      set end [expr {($strip + 1) * $count / $strips}]
      set members [lrange $flops $start [expr {$end - 1}]]
      set start $end
      set half [expr {[llength $members] / 2}]
      set order [concat \
        [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
        [lsort -integer -increasing -index 1 [lrange $members $half end]]]
      set order [scan_avoid_sync_end $order $sync_patterns]
      if {[llength $order] > $max_length} {
        error "chain [lindex $indices $strip] has [llength $order] flops, over $max_length"
      }
      set chain [lindex $indices $strip]
      scan_connect_chain $chain $order
      puts $report [format "%-6d %-10s %7d  %s / %s" $chain $clock [llength $order] \
        [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
    }
  }
  close $report
  if {[dict size $domains]} { error "scan flops on clocks without chains: [dict keys $domains]" }
}

# The last flop of a chain must not be a synchronizer's first stage, so such a
# flop trades places with the nearest earlier flop that is not one.
proc scan_avoid_sync_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  if {![scan_is_sync [lindex $order $last 2] $patterns]} { return $order }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {![scan_is_sync [lindex $order $index 2] $patterns]} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index [lindex $order $last]]
      return [lreplace $order $last $last $moved]
    }
  }
  error "every flop of a chain is a synchronizer's first stage"
}

proc scan_is_sync {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

proc scan_connect_chain {chain order} {
  set block [ord::get_db_block]
  set previous [scan_port_net "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
  }

  # The RTL ties the scan output low. That tie is cut here, and the tie cell
  # goes once nothing else uses it.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL"} { error "scan port scan_out\[$chain\] not found" }
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    scan_drop_tie $tie_net
  }
  $bterm connect $previous
}

proc scan_drop_tie {net} {
  if {[llength [$net getBTerms]]} return
  set loads 0
  set tie {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
  }
  if {$loads > 0} return
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
  odb::dbNet_destroy $net
}
