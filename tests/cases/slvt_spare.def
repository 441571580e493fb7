VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 23760 2700 ) ;
COMPONENTS 21 ;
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
    - spare_g000_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - spare_g000_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - spare_g000_and2 AND2x2_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
    - spare_g000_or2 OR2x2_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - spare_g000_aoi21 AOI21x1_ASAP7_75t_R + PLACED ( 14040 0 ) N ;
    - spare_g000_oai21 OAI21x1_ASAP7_75t_R + PLACED ( 15120 0 ) N ;
    - spare_g000_xor2 XOR2x1_ASAP7_75t_R + PLACED ( 16200 0 ) N ;
    - spare_g000_inv INVx1_ASAP7_75t_R + PLACED ( 17280 0 ) N ;
    - spare_g000_buf BUFx2_ASAP7_75t_R + PLACED ( 18360 0 ) N ;
    - spare_g000_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 0 ) N ;
    - spare_g000_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 20520 0 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 21600 0 ) N ;
END COMPONENTS
END DESIGN
