VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wire_ends ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
NETS 6 ;
    - tail_short ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M2 ( 10485 4743 ) ( 10380 * ) ( 10377 * 0 ) ;
    - tail_long ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M2 ( 10485 5743 ) ( 10380 * ) ( 10360 * 0 ) ;
    - tail_after_via ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M3 ( 2000 1000 ) ( * 3000 ) VIA23 ( 2500 * ) ( 2503 * 0 )
      NEW M3 ( 4000 1000 ) ( * 3000 ) VIA23_1_3_36_36 ( * 3200 ) ( * 3204 0 ) ;
    - tail_bend ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M2 ( 6000 1000 ) ( 6100 * ) ( * 1004 0 ) ;
    - tail_then_via ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M2 ( 8000 1000 ) ( 8100 * ) ( 8104 * 0 ) VIA23 ;
    - tail_back ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M4 ( 12000 1000 ) ( * 1200 ) ( * 1195 0 )
      NEW M2 ( 12000 2000 ) ( 12200 * ) ;
END NETS
END DESIGN
