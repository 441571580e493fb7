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
COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 21600 270 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 43200 540 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
    - scan_in ( PIN scan_in ) ( u_flop SI ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
    - scan_en ( PIN scan_en ) ( u_flop SE ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
    - data_in ( PIN data_in ) ( u_flop D ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
    - n1 ( u_flop QN ) ( u_inv A ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
    - n2 ( u_inv Y ) ( u_buf A ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
    - data_out ( u_buf Y ) ( PIN data_out ) + USE SIGNAL
      + ROUTED M1 ( 1000 1135 ) ( 5000 * )
      NEW M2 ( 5000 1135 ) ( * 2000 ) VIA12 ;
END NETS
END DESIGN
