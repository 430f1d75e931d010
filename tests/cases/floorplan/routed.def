# Routed nets, one of them on M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
ROW ROW_0 asap7sc7p5t 432 540 FS DO 724 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 N DO 724 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 FS DO 724 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 N DO 724 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_rf fakeregfile_32x46 + FIXED ( 10000 5000 ) E ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 432 540 ) FS ;
    - near_macro BUFx2_ASAP7_75t_SL + PLACED ( 9000 5400 ) N ;
    - r0 SDFHx1_ASAP7_75t_SL + PLACED ( 2000 810 ) N ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 4000 810 ) N ;
    - r2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 8000 1350 ) N ;
END COMPONENTS
PINS 5 ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 5012 192 ) N ;
    - phy_dq_in[0] + NET phy_dq_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 8012 192 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + PLACED ( 12012 29808 ) N ;
    - fail_valid + NET fail_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -192 ) ( 12 192 )
        + PLACED ( 16012 192 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -100 -100 ) ( 100 100 )
        + FIXED ( 20000 20000 ) N ;
END PINS
NETS 2 ;
    - pclk ( PIN pclk ) ( r0 CLK ) ( r1 CLK )
      + ROUTED M2 ( 5012 192 ) ( 2000 * )
      NEW M3 ( 2000 192 ) ( * 900 ) ;
    - long_net ( r1 QN ) ( r2 SI )
      + ROUTED M6 ( 4000 900 ) ( 6000 * )
      NEW M7 ( 6000 900 ) ( * 1200 ) ;
END NETS
END DESIGN
