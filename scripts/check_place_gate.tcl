set flow_dir [file normalize [file dirname [info script]]/../flow]
source $::env(CONFIG)
source $flow_dir/common/open.tcl
read_stage $::env(ODB)
# A test case may damage the database here to show that the gate fails.
if {[info exists ::env(GATE_EDIT)]} { source $::env(GATE_EDIT) }

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# CONSTRAINTS
# Every warning raised while the SDC is read counts, since an object that
# matches nothing shows up only as a warning.
if {[catch {tee -variable sdc_log -quiet "read_sdc $::env(SDC_FILE)"} message]} {
  fail "SDC does not read: $message"
  set sdc_log ""
}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} { fail "SDC: $line" }
}

# ENDPOINTS
estimate_parasitics -placement
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops -generated_clocks -multiple_clock}
set unconstrained 0
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} { fail "check_setup: [string trim $line]" }
  regexp {There are (\d+) unconstrained endpoints} $line -> unconstrained
}

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {![$inst isPlaced]} { fail "macro $name is not placed"; continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLY PINS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_supply
      if {$open_supply <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
    }
  }
}
if {$open_supply > 10} { fail "[expr {$open_supply - 10}] more supply pins are not on a supply net" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {![llength [$net getBTerms]]} { fail "supply net [$net getName] has no pin" }
}

puts "place gate $design: [llength $macros] macros, $unconstrained unconstrained endpoints, $open_supply open supply pins"
if {[llength $failures]} {
  puts "place gate FAILED with [llength $failures] findings"
  exit 1
}
puts "place gate passed"
