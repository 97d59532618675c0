VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eisack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2118720 2589300 ) ;
COMPONENTS 1 ;
    - u_core.g_channel\[0\].u_channel.u_capture.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 359520 1809780 ) W ;
END COMPONENTS
END DESIGN
