VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saimaa_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD + ROUTED M2 100 + SHAPE FOLLOWPIN ( 0 10000 ) ( 40000 10000 )
  NEW M5 200 + SHAPE STRIPE ( 20000 0 ) ( 20000 30000 ) + USE POWER ;
END SPECIALNETS
NETS 9 ;
- feed_a ( PIN feed_a ) + USE SIGNAL
  + ROUTED M2 ( 2000 5000 ) ( 18000 * ) ;
- column_b + USE SIGNAL
  + ROUTED M3 ( 25000 1000 ) ( * 29000 ) ;
- east_c + USE SIGNAL
  + ROUTED M2 ( 31000 15000 ) ( 39000 * )
  NEW M1 ( 31000 15000 ) VIA12
  NEW M2 ( 31000 15000 ) RECT ( -50 -20 50 20 ) ;
- clock_d + USE CLOCK
  + ROUTED M4 ( 5000 25000 ) ( * 22000 )
  NEW M4 ( 5000 25000 ) ( 15000 * ) ;
- edge_e + USE SIGNAL
  + ROUTED M2 ( 12000 20000 ) ( 16000 * ) ;
- via_f + USE SIGNAL
  + ROUTED M1 ( 35000 25000 ) VIA12 ;
- gap_g + USE SIGNAL
  + ROUTED M2 ( 21000 12000 ) ( 23000 * ) VIRTUAL ( 27000 * ) ( 29000 * ) ;
- long_h + USE SIGNAL
  + ROUTED M5 ( 3000 12000 0 ) ( 30000 * 0 ) ;
- VSS + USE GROUND
  + ROUTED M2 ( 0 1000 ) ( 40000 * ) ;
END NETS
END DESIGN
