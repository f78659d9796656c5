VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gemm_tile
  CLASS BLOCK ;
  SIZE 84.888 BY 65.07 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 42.432 64.986 42.456 65.07 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.000 64.986 60.024 65.07 ;
    END
  END rst_n
  PIN bc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.000 64.986 10.024 65.07 ;
    END
  END bc_valid
  PIN bc_mag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.000 64.986 12.024 65.07 ;
    END
  END bc_mag[0]
  PIN bc_mag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.000 64.986 14.024 65.07 ;
    END
  END bc_mag[1]
  PIN ps_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.000 64.986 62.024 65.07 ;
    END
  END ps_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.000 64.986 64.024 65.07 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 10.0 84.888 10.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 12.16 84.888 12.448 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 84.888 65.07 ;
    LAYER M2 ;
      RECT 0 0 84.888 65.07 ;
    LAYER M3 ;
      RECT 0 0 84.888 30.0 ;
      RECT 0 31.0 84.888 65.07 ;
    LAYER M4 ;
      RECT 0 0 84.888 65.07 ;
    LAYER M5 ;
      RECT 0 0 42.4 65.07 ;
      RECT 42.488 0 84.888 65.07 ;
      RECT 42.4 0 42.488 64.95 ;
  END
END gemm_tile

END LIBRARY
