# written by tests/cases/spares_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 70200 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 1300 BY 1 STEP 54 0 ;
COMPONENTS 40 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 21600 270 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 43200 540 ) N ;
    - spare_g001_nand2 NAND2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 5400 0 ) N ;
    - spare_g001_nor2 NOR2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 5724 0 ) N ;
    - spare_g001_and2 AND2x2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 6048 0 ) N ;
    - spare_g001_or2 OR2x2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 6372 0 ) N ;
    - spare_g001_aoi21 AOI21x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 6696 0 ) N ;
    - spare_g001_oai21 OAI21x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 7128 0 ) N ;
    - spare_g001_xor2 XOR2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 7560 0 ) N ;
    - spare_g001_inv INVx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 8208 0 ) N ;
    - spare_g001_buf BUFx2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 8370 0 ) N ;
    - spare_g001_dff DFFHQNx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 8640 0 ) N ;
    - spare_g001_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 9720 0 ) N ;
    - spare_g001_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 9882 0 ) N ;
    - spare_g002_nand2 NAND2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 32400 540 ) N ;
    - spare_g002_nor2 NOR2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 32724 540 ) N ;
    - spare_g002_and2 AND2x2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 33048 540 ) N ;
    - spare_g002_or2 OR2x2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 33372 540 ) N ;
    - spare_g002_aoi21 AOI21x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 33696 540 ) N ;
    - spare_g002_oai21 OAI21x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 34128 540 ) N ;
    - spare_g002_xor2 XOR2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 34560 540 ) N ;
    - spare_g002_inv INVx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 35208 540 ) N ;
    - spare_g002_buf BUFx2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 35370 540 ) N ;
    - spare_g002_dff DFFHQNx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 35640 540 ) N ;
    - spare_g002_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 36720 540 ) N ;
    - spare_g002_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 36882 540 ) N ;
    - spare_g003_nand2 NAND2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 59400 270 ) FS ;
    - spare_g003_nor2 NOR2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 59724 270 ) FS ;
    - spare_g003_and2 AND2x2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 60048 270 ) FS ;
    - spare_g003_or2 OR2x2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 60372 270 ) FS ;
    - spare_g003_aoi21 AOI21x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 60696 270 ) FS ;
    - spare_g003_oai21 OAI21x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 61128 270 ) FS ;
    - spare_g003_xor2 XOR2x1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 61560 270 ) FS ;
    - spare_g003_inv INVx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 62208 270 ) FS ;
    - spare_g003_buf BUFx2_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 62370 270 ) FS ;
    - spare_g003_dff DFFHQNx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 62640 270 ) FS ;
    - spare_g003_tiehi TIEHIx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 63720 270 ) FS ;
    - spare_g003_tielo TIELOx1_ASAP7_75t_R + SOURCE DIST
      + FIXED ( 63882 270 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( u_flop SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_flop D ) + USE SIGNAL ;
    - n1 ( u_flop QN ) ( u_inv A ) + USE SIGNAL ;
    - n2 ( u_inv Y ) ( u_buf A ) + USE SIGNAL ;
    - data_out ( u_buf Y ) ( PIN data_out ) + USE SIGNAL ;
    - spare_g001_lo ( spare_g001_tielo L ) ( spare_g001_nand2 A ) ( spare_g001_nand2 B ) ( spare_g001_nor2 A ) ( spare_g001_nor2 B ) ( spare_g001_and2 A ) ( spare_g001_and2 B ) ( spare_g001_or2 A ) ( spare_g001_or2 B ) ( spare_g001_aoi21 A1 ) ( spare_g001_aoi21 A2 ) ( spare_g001_aoi21 B ) ( spare_g001_oai21 A1 ) ( spare_g001_oai21 A2 ) ( spare_g001_oai21 B ) ( spare_g001_xor2 A ) ( spare_g001_xor2 B ) ( spare_g001_inv A ) ( spare_g001_buf A ) ( spare_g001_dff CLK ) ( spare_g001_dff D ) + USE SIGNAL ;
    - spare_g002_lo ( spare_g002_tielo L ) ( spare_g002_nand2 A ) ( spare_g002_nand2 B ) ( spare_g002_nor2 A ) ( spare_g002_nor2 B ) ( spare_g002_and2 A ) ( spare_g002_and2 B ) ( spare_g002_or2 A ) ( spare_g002_or2 B ) ( spare_g002_aoi21 A1 ) ( spare_g002_aoi21 A2 ) ( spare_g002_aoi21 B ) ( spare_g002_oai21 A1 ) ( spare_g002_oai21 A2 ) ( spare_g002_oai21 B ) ( spare_g002_xor2 A ) ( spare_g002_xor2 B ) ( spare_g002_inv A ) ( spare_g002_buf A ) ( spare_g002_dff CLK ) ( spare_g002_dff D ) + USE SIGNAL ;
    - spare_g003_lo ( spare_g003_tielo L ) ( spare_g003_nand2 A ) ( spare_g003_nand2 B ) ( spare_g003_nor2 A ) ( spare_g003_nor2 B ) ( spare_g003_and2 A ) ( spare_g003_and2 B ) ( spare_g003_or2 A ) ( spare_g003_or2 B ) ( spare_g003_aoi21 A1 ) ( spare_g003_aoi21 A2 ) ( spare_g003_aoi21 B ) ( spare_g003_oai21 A1 ) ( spare_g003_oai21 A2 ) ( spare_g003_oai21 B ) ( spare_g003_xor2 A ) ( spare_g003_xor2 B ) ( spare_g003_inv A ) ( spare_g003_buf A ) ( spare_g003_dff CLK ) ( spare_g003_dff D ) + USE SIGNAL ;
END NETS
END DESIGN
