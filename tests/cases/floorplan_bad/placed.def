VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harleston_ssa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3600000 1200000 ) ;
ROW ROW_0 CoreSite 11040 11340 N DO 7476 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 11040 1177740 N DO 7476 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - bank_0 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 300000 ) FS ;
    - bank_1 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 500000 ) FS ;
    - bank_2 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000000 300000 ) FS ;
    - bank_3 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000000 500000 ) N ;
    - bank_4 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1900000 300000 ) FS ;
    - bank_5 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1900000 500000 ) N ;
    - bank_6 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2800000 300000 ) FS ;
    - bank_7 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2800000 500000 ) N ;
    - bank_8 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 100000 700000 ) FS ;
    - bank_9 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1000000 700000 ) N ;
    - bank_10 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1900000 700000 ) N ;
    - bank_11 RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 2800000 650000 ) N ;
    - u_sync.stage1_q sg13g2_sdfrbpq_1 + PLACED ( 890000 420000 ) N ;
    - u_core.word_q sg13g2_sdfrbpq_1 + PLACED ( 1500000 150000 ) N ;
END COMPONENTS
PINS 5 ;
    - phy_rx_data_0[0] + NET phy_rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -400 ) ( 130 400 )
        + FIXED ( 1800000 1200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -400 -130 ) ( 400 130 )
        + FIXED ( 3600000 600000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -400 -130 ) ( 400 130 )
        + FIXED ( 0 600000 ) E ;
    - fis_h2d_data_0[0] + NET fis_h2d_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -400 ) ( 130 400 )
        + FIXED ( 2000000 1200000 ) S ;
    - fis_h2d_data_1[0] + NET fis_h2d_data_1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -400 ) ( 130 400 )
        + FIXED ( 1000000 1200000 ) S ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 11040 11340 ) ( 3588960 11340 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 11040 600000 ) ( 3588960 600000 ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage1_q SCD ) + USE SIGNAL ;
    - sync_q ( u_sync.stage1_q Q ) ( u_core.word_q SCD ) ( u_core.word_q D ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - phy_rx_data_0[0] ( PIN phy_rx_data_0[0] ) + USE SIGNAL ;
    - fis_h2d_data_0[0] ( PIN fis_h2d_data_0[0] ) + USE SIGNAL ;
END NETS
END DESIGN
