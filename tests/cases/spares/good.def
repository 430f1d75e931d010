VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 432 540 FS DO 300 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_core.r_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) FS ;
    - u_core.g ICGx1_ASAP7_75t_L + PLACED ( 2500 540 ) FS ;
    - u_core.r2_q_reg SDFHx1_ASAP7_75t_R + PLACED ( 4000 540 ) FS ;
    - spare_core_inv_0 INVx1_ASAP7_75t_L + PLACED ( 5500 540 ) FS ;
    - spare_core_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 7000 540 ) FS ;
    - spare_core_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 8500 540 ) FS ;
    - spare_core_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 10000 540 ) FS ;
    - spare_core_tielo_1 TIELOx1_ASAP7_75t_L + PLACED ( 11500 540 ) FS ;
    - spare_core_tiehi_0 TIEHIx1_ASAP7_75t_L + PLACED ( 13000 540 ) FS ;
    - spare_core_tiehi_1 TIEHIx1_ASAP7_75t_L + PLACED ( 14500 540 ) FS ;
END COMPONENTS
PINS 2 ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
END DESIGN
