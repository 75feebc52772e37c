VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 72 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( flop CLK ) ( spare CLK ) + USE CLOCK
      + ROUTED M2 ( 100 100 ) ( 900 * )
      NEW M2 ( 900 100 ) VIA12
      NEW M3 ( 900 100 ) ( * 1500 )
      NEW M2 ( 900 1500 ) VIA23 ;
    - out ( PIN out ) ( gate Y ) + USE SIGNAL
      + ROUTED M3 ( 520 0 ) ( * 400 ) ;
    - reset ( PIN reset ) ( flop RESETN ) ( gate B ) + USE SIGNAL
      + ROUTED M3 ( 800 0 ) ( * 900 )
      NEW M4 ( 520 450 ) ( 800 * ) ;
    - data ( flop QN ) ( buffer A ) + USE SIGNAL
      + ROUTED M2 ( 300 300 ) ( 600 * ) ;
    - gate_in ( buffer Y ) ( gate A ) + USE SIGNAL
      + ROUTED M2 ( 500 700 ) ( 520 * ) ;
END NETS
END DESIGN
