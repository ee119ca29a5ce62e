VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;
ROW ROW_0 CoreSite 17760 18900 N DO 4000 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_hdr_ram/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 500000 ) W ;
END COMPONENTS
PINS 2 ;
    - sync_valid + NET sync_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1999850 1000000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1500000 1999850 ) N ;
END PINS
NETS 2 ;
    - sync_valid ( PIN sync_valid ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) + USE SIGNAL ;
END NETS
END DESIGN
