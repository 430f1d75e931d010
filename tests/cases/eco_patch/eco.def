VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 13 ;
    - a_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - b_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 8000 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - d_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 6000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 15000 6000 ) N ;
    - spare_g_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - spare_g_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
    - spare_g_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_g_inv_0 INVx1_ASAP7_75t_R + PLACED ( 12000 10000 ) N ;
    - spare_g_nand2_0 NAND2xp5_ASAP7_75t_R + PLACED ( 13000 10000 ) N ;
    - spare_g_nor2_0 NOR2xp33_ASAP7_75t_R + PLACED ( 13500 10000 ) N ;
    - spare_h_inv_0 INVx1_ASAP7_75t_R + PLACED ( 90000 90000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
END COMPONENTS
NETS 2 ;
    - na ( a_reg QN ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 5100 5100 ) ( 8100 * ) VIA12
      NEW M3 ( 8100 5100 ) ( * 7000 ) VIA23
      NEW M4 ( 8100 7000 ) ( 9000 * ) ;
    - lo ( spare_g_tielo_0 L ) ( spare_g_dff_0 D ) + USE SIGNAL
      + ROUTED M2 ( 14100 10100 ) ( 11100 * ) ;
END NETS
END DESIGN
