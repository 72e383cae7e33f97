VERSION 5.8 ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - net_a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 100000 * ) ;
    - net_b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal3 ( 0 0 ) ( * 20000 ) ;
END NETS
END DESIGN
