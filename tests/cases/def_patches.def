VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - routed\[0\] ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * )
      NEW M3 ( 3000 2000 ) ( * 4000 ) ;
    - plain ( u3 Y ) ( u4 A ) + USE SIGNAL ;
END NETS
END DESIGN
