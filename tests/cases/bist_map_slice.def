VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 133056 84510 ) ;
COMPONENTS 7 ;
    - g_bank\[1\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 17096 49824 ) N ;
    - g_bank\[2\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 33096 49824 ) FN ;
    - g_bank\[3\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 49096 49824 ) N ;
    - g_bank\[4\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 65096 49824 ) FN ;
    - g_bank\[5\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 81096 49824 ) N ;
    - g_bank\[6\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 97096 49824 ) FN ;
    - g_bank\[7\].u_bank.u_sram.u_macro fakeregfile_128x64 + FIXED ( 113096 49824 ) N ;
END COMPONENTS
END DESIGN
