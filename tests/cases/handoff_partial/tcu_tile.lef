VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tcu_tile
  FOREIGN tcu_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 98.388 BY 83.7 ;
END tcu_tile
END LIBRARY
