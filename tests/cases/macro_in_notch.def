# ============================================================================
# macro_in_notch.def : placed macros with map B moved into the notch
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 140670 ) ( 106542 140670 ) ( 106542 72360 ) ( 208818 72360 ) ( 208818 0 ) ;

COMPONENTS 12 ;
    - u_hold_a.u_bank_0.u_macro fakeregfile_128x64 + FIXED ( 2160 36600 ) FN + HALO 1500 1080 1500 1080 ;
    - u_hold_a.u_bank_1.u_macro fakeregfile_128x64 + FIXED ( 28020 36600 ) N + HALO 1500 1080 1500 1080 ;
    - u_hold_a.u_bank_2.u_macro fakeregfile_128x64 + FIXED ( 36920 36600 ) FN + HALO 1500 1080 1500 1080 ;
    - u_hold_a.u_bank_3.u_macro fakeregfile_128x64 + FIXED ( 62780 36600 ) N + HALO 1500 1080 1500 1080 ;
    - u_hold_a.u_bank_4.u_macro fakeregfile_128x64 + FIXED ( 71680 36600 ) FN + HALO 1500 1080 1500 1080 ;
    - u_hold_b.u_bank_0.u_macro fakeregfile_128x64 + FIXED ( 198298 36600 ) N + HALO 1500 1080 1500 1080 ;
    - u_hold_b.u_bank_1.u_macro fakeregfile_128x64 + FIXED ( 172438 36600 ) FN + HALO 1500 1080 1500 1080 ;
    - u_hold_b.u_bank_2.u_macro fakeregfile_128x64 + FIXED ( 163538 36600 ) N + HALO 1500 1080 1500 1080 ;
    - u_hold_b.u_bank_3.u_macro fakeregfile_128x64 + FIXED ( 137678 36600 ) FN + HALO 1500 1080 1500 1080 ;
    - u_hold_b.u_bank_4.u_macro fakeregfile_128x64 + FIXED ( 128778 36600 ) N + HALO 1500 1080 1500 1080 ;
    - u_map.u_sram_a.u_macro fakeram7_256x32 + FIXED ( 36161 96510 ) FN + HALO 1500 1080 1500 1080 ;
    - u_map.u_sram_b.u_macro fakeram7_256x32 + FIXED ( 150000 100000 ) N + HALO 1500 1080 1500 1080 ;
END COMPONENTS

END DESIGN
