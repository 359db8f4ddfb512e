VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feedline ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 1100000 ) ;
COMPONENTS 6 ;
    - u_lane_0/u_sram_0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 20000 ) N ;
    - u_lane_0/u_sram_1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 200000 ) N ;
    - u_lane_0/u_sram_2/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 498780 ) FS ;
    - u_lane_1/u_sram_0/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 560000 ) N ;
    - u_lane_1/u_sram_1/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 740000 ) N ;
    - u_lane_1/u_sram_2/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10000 920000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 700000 1099700 ) N ;
    - iq_valid[0] + NET iq_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 400000 1099700 ) N ;
    - seq_active + NET seq_active + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 600000 1099700 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -100 ) ( 300 100 )
        + PLACED ( 300 500000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - iq_valid[0] ( PIN iq_valid[0] ) + USE SIGNAL ;
    - seq_active ( PIN seq_active ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
