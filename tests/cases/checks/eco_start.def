VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 4 ;
    - clk ( PIN clk ) ( flop CLK ) + USE CLOCK
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M2 ( 900 100 ) VIA12 ;
    - out ( PIN out ) ( buffer Y ) + USE SIGNAL
      + ROUTED M3 ( 500 0 ) ( * 700 ) ;
    - reset ( PIN reset ) ( flop RESETN ) + USE SIGNAL
      + ROUTED M3 ( 800 0 ) ( * 900 ) ;
    - data ( flop QN ) ( buffer A ) + USE SIGNAL
      + ROUTED M2 ( 300 300 ) ( 600 * ) ;
END NETS
END DESIGN
