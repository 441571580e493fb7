VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
COMPONENTS 5 ;
    - capture_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - spare_g000_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - spare_g001_tielo TIELOx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - spare_g001_dff DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( capture_reg CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( capture_reg D ) + USE SIGNAL ;
    - spare_g000_lo ( spare_g000_tielo L ) ( spare_g000_dff CLK ) ( spare_g000_dff D ) + USE SIGNAL ;
    - spare_g001_lo ( spare_g001_tielo L ) ( spare_g001_dff CLK ) ( spare_g001_dff D ) + USE SIGNAL ;
END NETS
END DESIGN
