VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tcu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -50000 ) ( 800 50000 )
        + FIXED ( 10800 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20 ) ( 800 20 )
        + FIXED ( 20800 99980 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 200 51000 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 99800 41000 ) N ;
    - tex_valid + NET tex_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -200 -12 ) ( 200 12 )
        + PLACED ( 99800 31000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 30000 99800 ) N ;
END PINS
END DESIGN
