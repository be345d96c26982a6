# Two of three standard cells are SLVT, over the 28% limit, so the threshold check must fail.
# Run: make -f tools/checks.mk vt-share-test
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - first BUFx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - second INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - third NAND2xp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
END COMPONENTS
END DESIGN
