# A block's abstract with data_in[1] missing, data_out drawn as an input, and a pin the netlist lacks
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 0 0 0.1 0.1 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 0 1 0.1 1.1 ;
    END
  END rst_n
  PIN data_in[0]
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 0 2 0.1 2.1 ;
    END
  END data_in[0]
  PIN data_out
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 0 3 0.1 3.1 ;
    END
  END data_out
  PIN spare
    DIRECTION INPUT ;
    PORT
      LAYER M5 ;
        RECT 0 4 0.1 4.1 ;
    END
  END spare
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1 1 2 9 ;
    END
  END VDD
END block
END LIBRARY
