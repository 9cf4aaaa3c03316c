VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 10 ;
- u_inv0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 3240 0 ) N ;
- u_nand1 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
- u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
- u_tap0 TAPCELL_ASAP7_75t_L + PLACED ( 6480 0 ) N ;
- u_fill0 FILLER_ASAP7_75t_SL + PLACED ( 7560 0 ) N ;
- u_fill1 FILLER_ASAP7_75t_SL + PLACED ( 8640 0 ) N ;
- u_decap0 DECAPx1_ASAP7_75t_SL + PLACED ( 9720 0 ) N ;
END COMPONENTS
END DESIGN
