# Cluster floorplan with known faults, for the floorplan check, at five lanes
# and a 134 x 69.12 um tile: u_tile_5 is R0 in the lower row, u_tile_2 sits
# 6 um east (channels of 16 and 4 um), the SRAM of lane 9 is not mirrored,
# clk enters on the north edge, east_tx_valid on the west edge, and there is
# no supply mesh.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 590592 262440 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 10936 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 10936 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 10936 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 10936 BY 1 STEP 54 0 ;
COMPONENTS 48 ;
    - u_tile_0 tile + FIXED ( 12288 186840 ) N ;
    - u_tile_1 tile + FIXED ( 156288 186840 ) N ;
    - u_tile_2 tile + FIXED ( 306288 186840 ) N ;
    - u_tile_3 tile + FIXED ( 444288 186840 ) N ;
    - u_tile_4 tile + FIXED ( 12288 6480 ) FS ;
    - u_tile_5 tile + FIXED ( 156288 6480 ) N ;
    - u_tile_6 tile + FIXED ( 300288 6480 ) FS ;
    - u_tile_7 tile + FIXED ( 444288 6480 ) FS ;
    - g_lane\[0\].u_imem.u_sram fakeram_256x64 + FIXED ( 17328 140472 ) FS ;
    - g_lane\[1\].u_imem.u_sram fakeram_256x64 + FIXED ( 44112 140472 ) FS ;
    - g_lane\[2\].u_imem.u_sram fakeram_256x64 + FIXED ( 70944 140472 ) FS ;
    - g_lane\[3\].u_imem.u_sram fakeram_256x64 + FIXED ( 97728 140472 ) FS ;
    - g_lane\[4\].u_imem.u_sram fakeram_256x64 + FIXED ( 124512 140472 ) FS ;
    - g_lane\[5\].u_imem.u_sram fakeram_256x64 + FIXED ( 161328 140472 ) FS ;
    - g_lane\[6\].u_imem.u_sram fakeram_256x64 + FIXED ( 188112 140472 ) FS ;
    - g_lane\[7\].u_imem.u_sram fakeram_256x64 + FIXED ( 214944 140472 ) FS ;
    - g_lane\[8\].u_imem.u_sram fakeram_256x64 + FIXED ( 241728 140472 ) FS ;
    - g_lane\[9\].u_imem.u_sram fakeram_256x64 + FIXED ( 268512 140472 ) N ;
    - g_lane\[10\].u_imem.u_sram fakeram_256x64 + FIXED ( 305328 140472 ) FS ;
    - g_lane\[11\].u_imem.u_sram fakeram_256x64 + FIXED ( 332112 140472 ) FS ;
    - g_lane\[12\].u_imem.u_sram fakeram_256x64 + FIXED ( 358944 140472 ) FS ;
    - g_lane\[13\].u_imem.u_sram fakeram_256x64 + FIXED ( 385728 140472 ) FS ;
    - g_lane\[14\].u_imem.u_sram fakeram_256x64 + FIXED ( 412512 140472 ) FS ;
    - g_lane\[15\].u_imem.u_sram fakeram_256x64 + FIXED ( 449328 140472 ) FS ;
    - g_lane\[16\].u_imem.u_sram fakeram_256x64 + FIXED ( 476112 140472 ) FS ;
    - g_lane\[17\].u_imem.u_sram fakeram_256x64 + FIXED ( 502944 140472 ) FS ;
    - g_lane\[18\].u_imem.u_sram fakeram_256x64 + FIXED ( 529728 140472 ) FS ;
    - g_lane\[19\].u_imem.u_sram fakeram_256x64 + FIXED ( 556512 140472 ) FS ;
    - g_lane\[20\].u_imem.u_sram fakeram_256x64 + FIXED ( 17328 79920 ) N ;
    - g_lane\[21\].u_imem.u_sram fakeram_256x64 + FIXED ( 44112 79920 ) N ;
    - g_lane\[22\].u_imem.u_sram fakeram_256x64 + FIXED ( 70944 79920 ) N ;
    - g_lane\[23\].u_imem.u_sram fakeram_256x64 + FIXED ( 97728 79920 ) N ;
    - g_lane\[24\].u_imem.u_sram fakeram_256x64 + FIXED ( 124512 79920 ) N ;
    - g_lane\[25\].u_imem.u_sram fakeram_256x64 + FIXED ( 161328 79920 ) N ;
    - g_lane\[26\].u_imem.u_sram fakeram_256x64 + FIXED ( 188112 79920 ) N ;
    - g_lane\[27\].u_imem.u_sram fakeram_256x64 + FIXED ( 214944 79920 ) N ;
    - g_lane\[28\].u_imem.u_sram fakeram_256x64 + FIXED ( 241728 79920 ) N ;
    - g_lane\[29\].u_imem.u_sram fakeram_256x64 + FIXED ( 268512 79920 ) N ;
    - g_lane\[30\].u_imem.u_sram fakeram_256x64 + FIXED ( 305328 79920 ) N ;
    - g_lane\[31\].u_imem.u_sram fakeram_256x64 + FIXED ( 332112 79920 ) N ;
    - g_lane\[32\].u_imem.u_sram fakeram_256x64 + FIXED ( 358944 79920 ) N ;
    - g_lane\[33\].u_imem.u_sram fakeram_256x64 + FIXED ( 385728 79920 ) N ;
    - g_lane\[34\].u_imem.u_sram fakeram_256x64 + FIXED ( 412512 79920 ) N ;
    - g_lane\[35\].u_imem.u_sram fakeram_256x64 + FIXED ( 449328 79920 ) N ;
    - g_lane\[36\].u_imem.u_sram fakeram_256x64 + FIXED ( 476112 79920 ) N ;
    - g_lane\[37\].u_imem.u_sram fakeram_256x64 + FIXED ( 502944 79920 ) N ;
    - g_lane\[38\].u_imem.u_sram fakeram_256x64 + FIXED ( 529728 79920 ) N ;
    - g_lane\[39\].u_imem.u_sram fakeram_256x64 + FIXED ( 556512 79920 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 295312 262406 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 133692 ) N ;
    - east_tx_valid + NET east_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 34 136476 ) N ;
    - west_rx_valid + NET west_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 34 133648 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 214908 262398 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 215004 262398 ) N ;
    - load_valid + NET load_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 237328 34 ) N ;
    - result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -34 ) ( 16 35 )
        + PLACED ( 230672 34 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 290268 42 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - east_tx_valid ( PIN east_tx_valid ) + USE SIGNAL ;
    - west_rx_valid ( PIN west_rx_valid ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
    - reg_ack ( PIN reg_ack ) + USE SIGNAL ;
    - load_valid ( PIN load_valid ) + USE SIGNAL ;
    - result_valid ( PIN result_valid ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
