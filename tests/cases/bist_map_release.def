VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_release ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61992 136890 ) ;
COMPONENTS 4 ;
    - u_counters.u_pipe0.u_bank.g_short.u_sram.u_macro fakeregfile_64x64 + FIXED ( 28216 1104 ) FN ;
    - u_counters.u_pipe1.u_bank.g_short.u_sram.u_macro fakeregfile_64x64 + FIXED ( 52536 1104 ) N ;
    - u_staging.u_high.g_deep.u_sram.u_macro fakeregfile_128x64 + FIXED ( 28216 102192 ) FN ;
    - u_staging.u_low.g_deep.u_sram.u_macro fakeregfile_128x64 + FIXED ( 52536 102192 ) N ;
END COMPONENTS
END DESIGN
