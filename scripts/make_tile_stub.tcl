set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/tile_stub"}]
file mkdir $out_dir

# SIZE AND PIN GRID
# The hardened tile's outline, with its signal pins on the north edge in port order on M5 tracks
# (x = 0.012 + 0.048k um) spread over the western 97 um, and the clock pin at the middle.
set width 99.144
set height 82.620
set pin_zone 97.0
set pin_first 1.08
set pin_last 96.924
set pin_top 82.620
set pin_shape {0.024 0.120}
set track_offset 0.012
set track_pitch 0.048
set clock_x 49.572
set clock_keepout 1.0
set core_edge {1.045 1.021 98.064 82.620}

# name direction width, north edge west to east in this order
set ports {
    pix_valid   input  1
    pix_epoch   input  1
    pix_data    input  128
    coef_data   input  160
    mat_we      input  1
    mat_bank    input  1
    mat_index   input  4
    mat_data    input  32
    rst_n       input  1
    scan_en     input  1
    scan_in     input  8
    res_valid   output 1
    res_data    output 216
    scan_out    output 8
}

proc bits {name size} {
    if {$size == 1} { return [list $name] }
    set names {}
    for {set i 0} {$i < $size} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc um {value} { format %.3f $value }

# LEF
set lef [open $out_dir/tcu_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO tcu_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN tcu_tile 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;"

proc lef_pin {lef name direction use layer x0 y0 x1 y1} {
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n    END\n  END $name"
}

proc pin_box {centre} {
    lassign $::pin_shape across along
    list [expr {$centre - $across / 2}] [expr {$::pin_top - $along}] [expr {$centre + $across / 2}] $::pin_top
}

proc on_track {x} {
    expr {$::track_offset + round(($x - $::track_offset) / $::track_pitch) * $::track_pitch}
}

set names {}
foreach {name direction size} $ports {
    foreach bit [bits $name $size] { lappend names [list $bit [string toupper $direction]] }
}
set skip [expr {2 * $clock_keepout}]
set pitch [expr {($pin_last - $pin_first - $skip) / ([llength $names] - 1)}]
set index 0
foreach entry $names {
    lassign $entry bit direction
    set x [expr {$pin_first + $index * $pitch}]
    if {$x > $clock_x - $clock_keepout} { set x [expr {$x + $skip}] }
    set x [on_track $x]
    if {$x > $pin_zone} { error "pin $bit reaches x = $x um, past the western $pin_zone um" }
    lef_pin $lef $bit $direction SIGNAL M5 {*}[pin_box $x]
    set last_x $x
    incr index
}
lef_pin $lef clk INPUT CLOCK M5 {*}[pin_box [on_track $clock_x]]

# Supply straps on M6 across the core, alternating every 5.4 um
set strap_width 0.288
set strap_pitch 10.8
foreach {net use offset} {VDD POWER 2.577 VSS GROUND 7.977} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + $strap_width < [lindex $core_edge 3]} {set y [expr {$y + $strap_pitch}]} {
        puts $lef "        RECT [um [lindex $core_edge 0]] [um [expr {$y - $strap_width / 2}]] [um [lindex $core_edge 2]] [um [expr {$y + $strap_width / 2}]] ;"
    }
    puts $lef "    END\n  END $net"
}

# Every routing layer of the tile is obstructed over its core, pins included, as in the tile's own abstract.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;\n      RECT [join [lmap value $core_edge {um $value}]] ;"
}
puts $lef "  END\nEND tcu_tile\n\nEND LIBRARY"
close $lef

# LIBERTY
# Times at SS in ps: inputs go to a register after about 40 ps of buffering, outputs leave a register.
set corners {
    ss {0.63 100 1.00}
    tt {0.70  25 0.75}
    ff {0.77   0 0.55}
}
# The tile's own clock tree is 227 ps deep at SS. Its arcs count from the clock pin, so the
# registers' setup and hold move by that much and the clock pin carries it as a clock tree path.
set insertion_ps 227.0
set setup_ps [expr {60.0 - $insertion_ps}]
set hold_ps [expr {10.0 + $insertion_ps}]
set clock_to_output_ps 300.0
set output_slew_ps 30.0
set input_cap_ff 1.0

proc scalar {group value} { return "$group (scalar) { values (\"[format %.1f $value]\"); }" }

foreach {corner condition} $corners {
    lassign $condition volts celsius scale
    set lib [open $out_dir/tcu_tile_$corner.lib w]
    puts $lib "library (tcu_tile_$corner) \{"
    puts $lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n  current_unit : \"1mA\";"
    puts $lib "  leakage_power_unit : \"1nW\";\n  pulling_resistance_unit : \"1kohm\";\n  capacitive_load_unit (1, ff);"
    puts $lib "  nom_process : 1;\n  nom_voltage : $volts;\n  nom_temperature : $celsius;"
    puts $lib "  operating_conditions (stub_$corner) { process : 1; voltage : $volts; temperature : $celsius; }"
    puts $lib "  default_operating_conditions : stub_$corner;"
    foreach threshold {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
        puts $lib "  $threshold : 50;"
    }
    foreach {threshold value} {slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10 slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90} {
        puts $lib "  $threshold : $value;"
    }
    foreach size [lsort -unique -integer [lmap {name direction size} $ports {set size}]] {
        if {$size == 1} continue
        set msb [expr {$size - 1}]
        puts $lib "  type (bus$size) { base_type : array; data_type : bit; bit_width : $size; bit_from : $msb; bit_to : 0; downto : true; }"
    }
    puts $lib "  cell (tcu_tile) \{\n    area : [format %.1f [expr {$width * $height}]];\n    interface_timing : true;\n    dont_use : true;\n    dont_touch : true;"
    puts $lib "    pin (clk) \{\n      direction : input;\n      clock : true;\n      capacitance : 2.0;"
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        puts $lib "      timing () { timing_type : $kind; timing_sense : positive_unate;"
        puts $lib "        [scalar cell_rise [expr {$insertion_ps * $scale}]]\n        [scalar cell_fall [expr {$insertion_ps * $scale}]] }"
    }
    puts $lib "    \}"
    foreach {name direction size} $ports {
        set opening [expr {$size == 1 ? "pin ($name) \{" : "bus ($name) \{ bus_type : bus$size;"}]
        puts $lib "    $opening\n      direction : $direction;"
        if {$direction eq "input"} {
            puts $lib "      capacitance : $input_cap_ff;"
            foreach {kind value} [list setup_rising $setup_ps hold_rising $hold_ps] {
                set value [expr {$value * $scale}]
                puts $lib "      timing () { related_pin : \"clk\"; timing_type : $kind;"
                puts $lib "        [scalar rise_constraint $value]\n        [scalar fall_constraint $value] }"
            }
        } else {
            puts $lib "      timing () { related_pin : \"clk\"; timing_type : rising_edge;"
            puts $lib "        [scalar cell_rise [expr {$clock_to_output_ps * $scale}]]\n        [scalar cell_fall [expr {$clock_to_output_ps * $scale}]]"
            puts $lib "        [scalar rise_transition [expr {$output_slew_ps * $scale}]]\n        [scalar fall_transition [expr {$output_slew_ps * $scale}]] }"
        }
        puts $lib "    \}"
    }
    puts $lib "  \}\n\}"
    close $lib
}

# VERILOG
set verilog [open $out_dir/tcu_tile.v w]
puts $verilog "// Generated by scripts/make_tile_stub.tcl: port-only stand-in for tcu_tile."
puts $verilog "(* blackbox *)\nmodule tcu_tile ("
set declarations [list "  input  wire clk"]
foreach {name direction size} $ports {
    set range [expr {$size == 1 ? "" : "\[[expr {$size - 1}]:0\] "}]
    lappend declarations "  [format %-6s $direction] wire $range$name"
}
puts $verilog "[join $declarations ",\n"]\n);\nendmodule"
close $verilog

puts "tile stub: [um $width] x [um $height] um, signal pins to x = [um $last_x], clock at x = [um $clock_x], written to $out_dir"
