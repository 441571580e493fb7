VERSION 5.8 ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 387180 193590 ) ;
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -34 ) ( 32 35 )
        + PLACED ( 156176 34 ) N ;
    - cmp_valid + NET cmp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 96336 ) N ;
END PINS
END DESIGN
