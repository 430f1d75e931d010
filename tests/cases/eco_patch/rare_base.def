VERSION 5.8 ;
DESIGN r ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
COMPONENTS 13 ;
    - a_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 8000 5000 ) N ;
    - d_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 6000 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 15000 6000 ) N ;
    - g1 AND3x1_ASAP7_75t_R + PLACED ( 20000 5000 ) N ;
    - g2 AND3x1_ASAP7_75t_R + PLACED ( 20000 6000 ) N ;
    - g3 NOR3xp33_ASAP7_75t_R + PLACED ( 20000 7000 ) N ;
    - g4 NOR3xp33_ASAP7_75t_R + PLACED ( 20000 8000 ) N ;
    - g5 AND4x1_ASAP7_75t_R + PLACED ( 22000 6000 ) N ;
    - g6 BUFx2_ASAP7_75t_R + PLACED ( 24000 6000 ) N ;
    - spare_s_tielo_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - spare_s_xor2_0 XOR2xp5_ASAP7_75t_R + PLACED ( 11000 10000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
END COMPONENTS
END DESIGN
