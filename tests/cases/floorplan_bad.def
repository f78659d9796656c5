VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gemm_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
ROW ROW_0 asap7sc7p5t 540 60000 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 60270 FS DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_tile0 gemm_tile + FIXED ( 10000 5000 ) N ;
    - u_tile1 gemm_tile + FIXED ( 10000 105000 ) N ;
    - u_tile2 gemm_tile + FIXED ( 90000 5000 ) N ;
    - u_store.u_acc_sram0.u_macro fakeram_256x128 + FIXED ( 120000 40000 ) FN ;
    - near_macro INVx1_ASAP7_75t_R + PLACED ( 137300 60000 ) N ;
    - chained_q SDFHx1_ASAP7_75t_R + PLACED ( 2000 60000 ) N ;
    - loose_q SDFHx1_ASAP7_75t_R + PLACED ( 4000 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -32 -200 ) ( 32 200 )
        + PLACED ( 0 70000 ) N ;
    - act_in_valid + NET act_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -200 ) ( 32 200 )
        + PLACED ( 100000 150000 ) S ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -32 -200 ) ( 32 200 )
        + PLACED ( 0 72000 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -32 -200 ) ( 32 200 )
        + PLACED ( 0 74000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -32 -200 ) ( 32 200 )
        + PLACED ( 0 76000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -32 -200 ) ( 32 200 )
        + PLACED ( 0 78000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( chained_q CLK ) ( loose_q CLK ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chained_q SI ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( chained_q QN ) + USE SIGNAL ;
    - act_in_valid ( PIN act_in_valid ) ( near_macro A ) + USE SIGNAL ;
END NETS
END DESIGN
