VERSION 5.8 ;
DESIGN gemm_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 84888 65070 ) ;
END DESIGN
