VERSION 5.8 ;
DESIGN rc_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 2 ;
    - long_net ( u_driver Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M4 ( 1000 2000 ) ( 31000 * )
      NEW M3 ( 31000 2000 ) ( * 6000 )
      NEW M3 ( 31000 2000 ) VIA34 ;
    - short_net ( u_load Y ) ( u_sink A ) + USE SIGNAL
      + ROUTED M2 ( 1000 8000 ) ( 4000 * ) ;
END NETS
END DESIGN
