VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 7 ;
    - u_tile_0 tile + PLACED ( 1000 1000 ) N ;
    - u_tile_1 tile + PLACED ( 21000 1000 ) N ;
    - spine_buffer BUFx4_ASAP7_75t_SL + PLACED ( 19000 1080 ) N ;
    - spine_flop DFFHQNx1_ASAP7_75t_SL + PLACED ( 19000 2160 ) N ;
    - spine_nand NAND2xp5_ASAP7_75t_L + PLACED ( 19000 3240 ) N ;
    - spine_fill FILLER_ASAP7_75t_L + PLACED ( 19000 4320 ) N ;
    - spine_tap TAPCELL_ASAP7_75t_L + FIXED ( 19000 5400 ) N ;
END COMPONENTS
END DESIGN
