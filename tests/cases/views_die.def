VERSION 5.8 ;
DESIGN gemm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 84888 65070 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 10144 ) ( 84888 10144 )
      NEW M5 120 + SHAPE STRIPE ( 2160 787 ) ( 2160 62933 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 12304 ) ( 84888 * )
      NEW M5 120 + SHAPE STRIPE ( 4320 787 ) ( 4320 62933 ) ;
END SPECIALNETS
END DESIGN
