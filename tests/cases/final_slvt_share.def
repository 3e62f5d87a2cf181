VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xgtc_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 4212 2160 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 4212 2430 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4158 2160 ) N ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 4158 2430 ) FS ;
    - fill_2 FILLER_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
    - fill_3 FILLER_ASAP7_75t_R + PLACED ( 4050 2430 ) FS ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 3834 2160 ) N ;
    - decap_1 DECAPx1_ASAP7_75t_R + PLACED ( 3834 2430 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 3348 2160 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 3672 2160 ) N ;
    - inverter_3 INVx1_ASAP7_75t_SL + PLACED ( 3348 2430 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 3510 2430 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 3780 2430 ) FS ;
    - buffer_2 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - buffer_3 BUFx2_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
