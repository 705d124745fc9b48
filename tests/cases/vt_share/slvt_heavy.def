# Placement fragment with too many SLVT cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 2160 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 1080 3240 ) N ;
    - u_ram fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_or OR2x2_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_xor XOR2x2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_R + PLACED ( 3000 2160 ) FS ;
    - u_nor NOR2x1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - u_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - u_flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 3240 ) N ;
END COMPONENTS
END DESIGN
