# ----------------------------------------------------------------------------
# kept.lef : the same four pins of the grade, in place
# ----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dispatcher
  FOREIGN dispatcher 0 0 ;
  CLASS BLOCK ;
  SIZE 318.33 BY 238.68 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.888 0 195.912 0.084 ;
    END
  END clk
  PIN iss_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  318.246 104.928 318.33 104.952 ;
    END
  END iss_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.128 0 10.152 0.084 ;
    END
  END ring_clk
  PIN sq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.464 0.084 118.488 ;
    END
  END sq_valid
END dispatcher
END LIBRARY
