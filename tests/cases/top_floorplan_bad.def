VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN edh_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2800640 2241960 ) ;
ROW ROW_0 CoreSite 10080 940140 N DO 5626 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 943920 FS DO 5626 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_slice0 edh_slice + FIXED ( 10000 1320980 ) N ;
    - u_slice1 edh_slice + FIXED ( 1430320 1320980 ) N ;
    - u_slice2 edh_slice + FIXED ( 10000 10000 ) FS ;
    - u_slice3 edh_slice + FIXED ( 1430320 10000 ) S ;
    - u_result_buffer.g_bank\[0\].u_sram.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 600000 964500 ) N ;
    - u_result_buffer.g_bank\[1\].u_sram.u_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1956000 964500 ) FN ;
    - _1_ sg13g2_dfrbpq_1 + PLACED ( 1400000 940140 ) N ;
    - _2_ sg13g2_inv_1 + PLACED ( 1420000 940140 ) N ;
END COMPONENTS
PINS 3 ;
    - ev_valid[0] + NET ev_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -500 ) ( 100 500 ) + PLACED ( 1400000 0 ) N ;
    - pt_in[0] + NET pt_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -500 -100 ) ( 500 100 ) + PLACED ( 0 1100000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -3000 -3000 ) ( 3000 3000 ) + FIXED ( 1400000 1100000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1370320 0 ) ( 1430320 920980 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 1100000 ) ( 2800640 1100000 ) ;
END SPECIALNETS
NETS 2 ;
    - ev_valid[0] ( PIN ev_valid[0] ) ( _1_ D ) + USE SIGNAL ;
    - pt_in[0] ( PIN pt_in[0] ) ( _2_ A ) + USE SIGNAL ;
END NETS
END DESIGN
