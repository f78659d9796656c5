VERSION 5.8 ;
DESIGN route_bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - routed_net ( u_a Y ) ( u_b A )
      + ROUTED M2 ( 1000 1000 ) ( 2000 * ) ;
    - open_net ( u_b Y ) ( u_c A ) ;
END NETS
END DESIGN
