# Small top with an M9 obstruction given as a polygon
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_top
  FOREIGN small_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.016 0.2 5.04 ;
    END
  END clk
  PIN syndrome[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 5.248 0.2 5.28 ;
    END
  END syndrome[0]
  PIN cor_bits[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.8 4.824 20 4.848 ;
    END
  END cor_bits[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.2 -0.009 4.8 10.009 ;
        RECT  14 -0.009 15.6 10.009 ;
      LAYER M8 ;
        RECT  0 6.4 0.04 8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  8.6 -0.009 10.2 10.009 ;
      LAYER M8 ;
        RECT  0 3.2 0.04 4.8 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M2 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M3 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M4 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M5 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M6 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M7 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M8 ;
     RECT  0 -0.009 20 10.009 ;
    LAYER M9 ;
     RECT  0 0 3.2 10 ;
     RECT  4.8 0 8.6 10 ;
     POLYGON  10.2 0 14 0 14 10 10.2 10 ;
     RECT  15.6 0 20 10 ;
  END
END small_top
END LIBRARY
