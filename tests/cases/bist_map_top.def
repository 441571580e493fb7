VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 387180 193590 ) ;
COMPONENTS 5 ;
    - u_release rob_release + FIXED ( 307680 54528 ) N ;
    - u_slice0 rob_slice + FIXED ( 17568 106920 ) N ;
    - u_slice1 rob_slice + FIXED ( 162624 106920 ) N ;
    - u_slice2 rob_slice + FIXED ( 17568 2160 ) FS ;
    - u_slice3 rob_slice + FIXED ( 162624 2160 ) FS ;
END COMPONENTS
END DESIGN
