VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN evora_apg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 240030 ) ;
COMPONENTS 4 ;
    - gen_slice\[0\].u_slice apg_slice + FIXED ( 100000 144990 ) N ;
    - gen_slice\[1\].u_slice apg_slice + FIXED ( 100000 4320 ) FS ;
    - gen_slice\[2\].u_slice apg_slice + FIXED ( 244032 144990 ) N ;
    - gen_slice\[3\].u_slice apg_slice + FIXED ( 240400 4320 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
