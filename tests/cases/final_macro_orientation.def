VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xgtc_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 314064 198180 ) ;
ROW ROW_0_1 asap7sc7p5t 2160 2160 N DO 3364 BY 1 STEP 54 0 ;
ROW ROW_718_1 asap7sc7p5t 2160 195750 N DO 5736 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_ploam_capture.u_ploam.u_macro fakeram7_128x64 + FIXED ( 295056 95040 ) N ;
    - u_reasm_lookup.g_bank\[0\].g_b0.u_ctx_b0.u_macro fakeram_256x64 + FIXED ( 184896 2160 ) N ;
    - u_reasm_lookup.g_bank\[0\].g_b0.u_res_b0_hi.u_macro fakeram_256x128 + FIXED ( 231552 2160 ) N ;
    - u_reasm_lookup.g_bank\[0\].g_b0.u_res_b0_lo.u_macro fakeram_256x128 + FIXED ( 203904 2160 ) FN ;
    - u_reasm_lookup.g_bank\[1\].g_b1.u_ctx_b1.u_macro fakeram_256x64 + FIXED ( 184896 44160 ) N ;
    - u_reasm_lookup.g_bank\[1\].g_b1.u_res_b1_hi.u_macro fakeram_256x128 + FIXED ( 278208 2160 ) FN ;
    - u_reasm_lookup.g_bank\[1\].g_b1.u_res_b1_lo.u_macro fakeram_256x128 + FIXED ( 250560 2160 ) FN ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
