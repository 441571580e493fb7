VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
    - buffer_1 BUFx2_ASAP7_75t_SL
      + PLACED ( 4320 0 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - gate_1 NAND2x1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - gate_2 AO21x1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8640 0 ) N ;
END COMPONENTS
END DESIGN
