# ==============================================================================
# count_truncated.def : DEF cut off inside its components
# ==============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN count_truncated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 8 ;
    - lvt_0 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - lvt_1 NAND2x1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
