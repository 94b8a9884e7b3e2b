VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 18000 9000 ) ;
COMPONENTS 6 ;
    - lane_xor XOR2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - lane_flop SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - lane_inverter INVx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - lane_mux AO22x1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - lane_decap DECAPx2_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - lane_tap TAPCELL_ASAP7_75t_L + FIXED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
