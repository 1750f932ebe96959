VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tcu_top
  FOREIGN tcu_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 50.984 0.4 51.016 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  99.6 40.988 100 41.012 ;
    END
  END in_valid
  PIN tex_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.6 30.988 100 31.012 ;
    END
  END tex_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  10 0 11.6 100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  20 99.96 21.6 100 ;
        RECT  20 0 21.6 0.04 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 100 100 ;
    LAYER M2 ;
     RECT  0 0 100 100 ;
    LAYER M3 ;
     RECT  0 0 100 100 ;
    LAYER M4 ;
     RECT  0 0 100 100 ;
    LAYER M5 ;
     RECT  0 0 100 100 ;
    LAYER M6 ;
     RECT  0 0 100 100 ;
    LAYER M7 ;
     RECT  0 0 100 60 ;
     RECT  0 60 60 100 ;
  END
END tcu_top
END LIBRARY
