# Start of the over-limit ECO case of eco_count_over.def
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_count_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
    - port_buffer BUFx3_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - slice_gate OR2x2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
