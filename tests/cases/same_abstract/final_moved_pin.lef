VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO part_a
  FOREIGN part_a 0 0 ;
  CLASS BLOCK ;
  SIZE 20.0 BY 30.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.0 29.6 10.024 30.0 ;
    END
  END clk
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.192 0 4.216 0.4 ;
    END
  END out_valid
  OBS
    LAYER M1 ;
      RECT  0 0 20.0 30.0 ;
    LAYER M2 ;
      RECT  0 0 20.0 30.0 ;
  END
END part_a

END LIBRARY
