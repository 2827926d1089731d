# ----------------------------------------------------------------------------
# moved.def : four pins of the grade, sq_valid 0.5 um north
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dispatcher ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 318330 238680 ) ;
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 195900 42 ) N ;
    - iss_valid + NET iss_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 318288 104940 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10140 42 ) N ;
    - sq_valid + NET sq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 118976 ) N ;
END PINS
END DESIGN
