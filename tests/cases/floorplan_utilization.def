VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xgtc_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4860 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 3348 2160 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 2430 2430 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2700 2430 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
