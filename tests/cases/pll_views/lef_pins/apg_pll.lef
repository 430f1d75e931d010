# Faulty PLL abstract for the view check: LOCK on M5, CFG[15] missing, 32 um high, M7 not blocked
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO apg_pll
  CLASS BLOCK ;
  FOREIGN apg_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 32.000 ;
  SYMMETRY X Y ;

  # Signal pins are on M4 tracks (pitch 0.048 um, centres at 0.012 + n x 0.048 um from the
  # origin), so a macro placed on a multiple of 0.048 um in y keeps them on the router's grid.
  PIN CFG[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.312 0.192 3.336 ;
    END
  END CFG[0]
  PIN CFG[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.792 0.192 3.816 ;
    END
  END CFG[1]
  PIN CFG[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.272 0.192 4.296 ;
    END
  END CFG[2]
  PIN CFG[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.752 0.192 4.776 ;
    END
  END CFG[3]
  PIN CFG[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.232 0.192 5.256 ;
    END
  END CFG[4]
  PIN CFG[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 5.712 0.192 5.736 ;
    END
  END CFG[5]
  PIN CFG[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.192 0.192 6.216 ;
    END
  END CFG[6]
  PIN CFG[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.672 0.192 6.696 ;
    END
  END CFG[7]
  PIN CFG[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.152 0.192 7.176 ;
    END
  END CFG[8]
  PIN CFG[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.632 0.192 7.656 ;
    END
  END CFG[9]
  PIN CFG[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.112 0.192 8.136 ;
    END
  END CFG[10]
  PIN CFG[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.592 0.192 8.616 ;
    END
  END CFG[11]
  PIN CFG[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.072 0.192 9.096 ;
    END
  END CFG[12]
  PIN CFG[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.552 0.192 9.576 ;
    END
  END CFG[13]
  PIN CFG[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.032 0.192 10.056 ;
    END
  END CFG[14]
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.992 0.192 11.016 ;
    END
  END EN
  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.008 0.192 13.032 ;
    END
  END REFCLK
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.024 0.192 15.048 ;
    END
  END CLKOUT
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.000 17.040 0.192 17.064 ;
    END
  END LOCK

  # supplies
  # VDDPLL and VSS stripes run east-west on M8, so the top reaches them from its M9 straps and
  # the VDDPLL bump above the macro. Nothing of the core grid may join VDDPLL.
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.500 1.700 39.500 3.300 ;
        RECT 0.500 11.700 39.500 13.300 ;
        RECT 0.500 21.700 39.500 23.300 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.500 6.700 39.500 8.300 ;
        RECT 0.500 16.700 39.500 18.300 ;
        RECT 0.500 26.700 39.500 28.300 ;
    END
  END VSS

  # No signal routing crosses the PLL: M1 to M7 are blocked over the whole macro.
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END apg_pll

END LIBRARY
