VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vmem ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1300000 ) ;
ROW row_0 CoreSite 10080 60480 N DO 2000 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 10080 1200000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - g_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 1150000 ) N ;
    - g_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 500000 ) N ;
    - u_dma_bridge.u_dma_fifo.u_sram_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 200000 100000 ) N ;
    - a_valid$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 100000 ) N ;
END COMPONENTS
PINS 4 ;
    - vec_req_valid + NET vec_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 1000000 650000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 500000 1300000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 500000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -100 ) ( 100 100 )
        + PLACED ( 600000 0 ) N ;
END PINS
NETS 4 ;
    - vec_req_valid ( PIN vec_req_valid ) ( a_valid$_DFF_P_ D )
      + ROUTED Metal2 ( 50000 1250000 ) ( 50000 1290000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( a_valid$_DFF_P_ Q ) ;
    - core_clk ( PIN core_clk ) ( a_valid$_DFF_P_ CLK ) ;
END NETS
END DESIGN
