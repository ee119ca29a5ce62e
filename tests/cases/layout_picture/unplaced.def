VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ceq_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 800000 ) ;
ROW ROW_0 CoreSite 17760 18900 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_hdr_corr.u_hdr_ram.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 500000 ) N ;
    - _110288_ sg13g2_nand2_1 + UNPLACED ;
    - u_band.u_clock_gate.u_gate sg13g2_slgcp_1 + UNPLACED ;
END COMPONENTS
END DESIGN
