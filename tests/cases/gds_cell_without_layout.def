# =============================================================================
# gds_cell_without_layout.def : a flop master with no cell layout
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vls ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 5 ;
    - u_tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_reg_1 DFFHQNV2Xx1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - u_map.u_sram_a.u_macro fakeram7_256x32 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
NETS 1 ;
    - n_0 ( u_inv_0 Y ) ( u_reg_0 D ) ( u_reg_1 D ) + USE SIGNAL
      + ROUTED M2 ( 1179 135 ) ( 2475 * )
      NEW M1 ( 1179 135 ) VIA12
      NEW M1 ( 2475 135 ) VIA12
      NEW M2 ( 2475 135 ) VIA23
      NEW M3 ( 2475 135 ) ( * 405 ) ;
END NETS
END DESIGN
