VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 0.996 0.084 1.020 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 2.004 0.084 2.028 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 3.012 0.084 3.036 ;
    END
  END test_mode
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.020 0.084 4.044 ;
    END
  END a
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.004 0.000 2.028 0.084 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.012 0.000 3.036 0.084 ;
    END
  END d[1]
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.716 5.028 10.800 5.052 ;
    END
  END y
  PIN q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.004 10.716 2.028 10.800 ;
    END
  END q[0]
  PIN q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.012 10.716 3.036 10.800 ;
    END
  END q[1]
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M2 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M3 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M4 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M5 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M6 ;
     RECT  0 0 10.8 10.8 ;
    LAYER M7 ;
     RECT  0 0 10.8 10.8 ;
  END
END blk
END LIBRARY
