# ==============================================================================
# vt_slvt_heavy.def : five logic cells, three of them SLVT, for vt_share
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - lvt_1 NAND2x1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 2000 0 ) N ;
    - slvt_1 BUFx2_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - slvt_2 AND2x2_ASAP7_75t_SL + PLACED ( 5000 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
