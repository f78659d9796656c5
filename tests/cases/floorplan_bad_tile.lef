VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO gemm_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60.0 BY 40.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.988 39.6 30.012 40.0 ;
    END
  END clk
END gemm_tile
END LIBRARY
