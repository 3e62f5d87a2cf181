VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xgtc_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920 2000 ) ;
TRACKS X 16 DO 30 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
VIAS 1 ;
    - stack_m6_m7 + RECT M6 ( -27 -144 ) ( 27 144 ) + RECT M7 ( -16 -144 ) ( 16 144 ) + RECT V6 ( -16 -133 ) ( 16 -101 ) + RECT V6 ( -16 101 ) ( 16 133 ) ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
BLOCKAGES 9 ;
    - LAYER M7 RECT ( 0 0 ) ( 32 2000 ) ;
    - LAYER M7 RECT ( 192 0 ) ( 224 2000 ) ;
    - LAYER M7 RECT ( 384 0 ) ( 416 2000 ) ;
    - LAYER M7 RECT ( 576 0 ) ( 608 2000 ) ;
    - LAYER M7 RECT ( 768 0 ) ( 800 2000 ) ;
    - LAYER M7 RECT ( 960 0 ) ( 992 2000 ) ;
    - LAYER M7 RECT ( 1152 0 ) ( 1184 2000 ) ;
    - LAYER M7 RECT ( 1344 0 ) ( 1376 1000 ) ;
    - LAYER M7 RECT ( 1536 0 ) ( 1568 2000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 ( 0 1000 ) ( 1920 1000 )
      NEW M6 0 ( 80 1000 ) stack_m6_m7
      NEW M6 0 ( 1424 1000 ) stack_m6_m7
      NEW M7 64 ( 1000 1500 ) ( 1300 1500 ) ;
END SPECIALNETS
NETS 4 ;
    - free_track ( PIN free_track )
      + ROUTED M7 ( 80 100 ) ( 80 1800 )
      NEW M7 ( 144 100 ) ( 144 1800 ) ;
    - reserved_track ( PIN reserved_track )
      + ROUTED M7 ( 208 100 ) ( 208 900 ) ;
    - landing ( PIN landing )
      + ROUTED M6 ( 300 400 ) ( 400 400 ) VIA67 ( 400 700 ) ;
    - ended_short ( PIN ended_short )
      + ROUTED M7 ( 528 300 ) ( 528 600 )
      NEW M7 ( 528 600 ) ( 560 600 ) ;
END NETS
END DESIGN
