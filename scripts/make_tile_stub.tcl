set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/tile_stub"}]
file mkdir $out_dir

# SIZE AND PIN GRID
# 296 rows of 0.27 um and 1480 sites of 0.054 um, about 80 x 80 um
set width 79.920
set height 79.920
set pin_zone 55.0
set m5_offset 0.012
set m5_pitch 0.048
set pin_length 0.400
set pin_width 0.024

# name direction width, north edge west to east in this order
set ports {
    rst_n       input  1
    pix_valid   input  1
    pix_epoch   input  1
    pix_data    input  128
    coef_data   input  160
    mat_we      input  1
    mat_bank    input  1
    mat_index   input  4
    mat_data    input  32
    scan_en     input  1
    scan_in     input  8
    scan_out    output 8
    res_valid   output 1
    res_data    output 216
}

proc bits {name size} {
    if {$size == 1} { return [list $name] }
    set names {}
    for {set i 0} {$i < $size} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

proc um {value} { format %.3f $value }

# LEF
set clock_track [expr {round(($width / 2.0 - $m5_offset) / $m5_pitch)}]
set clock_x [expr {$m5_offset + $clock_track * $m5_pitch}]

set lef [open $out_dir/tcu_tile.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO tcu_tile\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN tcu_tile 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;"

proc lef_pin {lef name direction use layer x0 y0 x1 y1} {
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    puts $lef "        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n    END\n  END $name"
}

# Signal pins take every second M5 track from the west edge and step over the clock pin.
set track 4
foreach {name direction size} $ports {
    foreach bit [bits $name $size] {
        if {abs($track - $clock_track) < 2} { incr track 2 }
        set x [expr {$m5_offset + $track * $m5_pitch}]
        lef_pin $lef $bit [string toupper $direction] SIGNAL M5 \
            [expr {$x - $pin_width / 2}] [expr {$height - $pin_length}] [expr {$x + $pin_width / 2}] $height
        incr track 2
    }
}
set last_x [expr {$m5_offset + ($track - 2) * $m5_pitch}]
if {$last_x > $pin_zone} { error "signal pins reach x = $last_x um, past the western $pin_zone um" }

lef_pin $lef clk INPUT CLOCK M5 [expr {$clock_x - 0.036}] [expr {$height - $pin_length}] [expr {$clock_x + 0.036}] $height

# Supply straps on M6 across the full width, alternating every 5.4 um
set strap_width 0.288
set strap_pitch 10.8
set supply_y {}
foreach {net use offset} {VDD POWER 2.7 VSS GROUND 8.1} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + $strap_width < $height} {set y [expr {$y + $strap_pitch}]} {
        puts $lef "        RECT 0.000 [um [expr {$y - $strap_width / 2}]] [um $width] [um [expr {$y + $strap_width / 2}]] ;"
        lappend supply_y $y
    }
    puts $lef "    END\n  END $net"
}

# Obstructions: M1 to M4 whole, M5 up to the pin strip, M6 between the straps
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4} {
    puts $lef "    LAYER $layer ;\n      RECT 0.000 0.000 [um $width] [um $height] ;"
}
puts $lef "    LAYER M5 ;\n      RECT 0.000 0.000 [um $width] [um [expr {$height - $pin_length - 0.1}]] ;"
puts $lef "    LAYER M6 ;"
set gap 0.1
set bottom 0.0
foreach y [lsort -real $supply_y] {
    set top [expr {$y - $strap_width / 2 - $gap}]
    if {$top > $bottom} { puts $lef "      RECT 0.000 [um $bottom] [um $width] [um $top] ;" }
    set bottom [expr {$y + $strap_width / 2 + $gap}]
}
puts $lef "      RECT 0.000 [um $bottom] [um $width] [um $height] ;"
puts $lef "  END\nEND tcu_tile\n\nEND LIBRARY"
close $lef

# LIBERTY
# Times at SS in ps: inputs go to a register after about 40 ps of buffering, outputs leave a register.
set corners {
    ss {0.63 100 1.00}
    tt {0.70  25 0.75}
    ff {0.77   0 0.55}
}
set setup_ps 90.0
set hold_ps 10.0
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
    puts $lib "    pin (clk) { direction : input; clock : true; capacitance : 2.0; }"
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
