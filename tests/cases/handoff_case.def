VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
- u_inverter INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
- u_macro rob_case_macro + PLACED ( 4000 1000 ) N ;
- u_memory fakeregfile_128x64 + PLACED ( 10000 1000 ) N ;
END COMPONENTS
END DESIGN
