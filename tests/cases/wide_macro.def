VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN residue_store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 2 ;
    - u_mem_lo fakeram_256x128 + PLACED ( 5000 5000 ) N ;
    - u_mem fakeram7_256x256 + PLACED ( 30000 5000 ) N ;
END COMPONENTS
END DESIGN
