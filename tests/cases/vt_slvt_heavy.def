# =============================================================================
# vt_slvt_heavy.def : placement with four of ten cells in SLVT
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 5000 5000 ) N ;
    - u_and_0 AND2x2_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - u_and_1 AND2x2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
    - \q_reg\[0\] DFFHQNx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) FS ;
    - u_nor_0 NOR2x1_ASAP7_75t_L + PLACED ( 3000 1080 ) FS ;
    - u_nor_1 NOR2x1_ASAP7_75t_L + PLACED ( 4000 1080 ) FS ;
    - u_buf_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - \q_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_xor_0 XOR2x2_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
END COMPONENTS
END DESIGN
