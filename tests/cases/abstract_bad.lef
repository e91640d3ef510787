# Abstract with reserved M7 tracks covered and no ground pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_block
  FOREIGN tiny_block 0 0 ;
  CLASS BLOCK ;
  SIZE 2 BY 1 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.5 0.084 0.524 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  0.768 0 0.8 0.2 ;
    END
  END data_out
  PIN stray
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  1 0.5 1.084 0.524 ;
    END
  END stray
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  0.064 0 0.096 1 ;
    END
  END VDD
  OBS
    LAYER M6 ;
     RECT  0 0 2 1 ;
    LAYER M7 ;
     RECT  0.128 0 0.16 1 ;
     RECT  0.256 0 0.352 1 ;
     RECT  0.3 0 0.7 1 ;
  END
END tiny_block
END LIBRARY
