VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 48000 ) ;
ROW ROW_0 core 1000 1000 N DO 700 BY 170 STEP 54 270 ;
COMPONENTS 17 ;
    - u_ram ram + FIXED ( 2000 2000 ) N ;
    - u_logic_0 LOGICx8_ASAP7_75t_R + PLACED ( 24000 2000 ) N ;
    - u_logic_1 LOGICx8_ASAP7_75t_R + PLACED ( 24000 6000 ) N ;
    - u_logic_2 LOGICx8_ASAP7_75t_R + PLACED ( 24000 10000 ) N ;
    - u_logic_3 LOGICx8_ASAP7_75t_R + PLACED ( 24000 14000 ) N ;
    - u_logic_4 LOGICx8_ASAP7_75t_R + PLACED ( 24000 18000 ) N ;
    - u_logic_5 LOGICx8_ASAP7_75t_R + PLACED ( 24000 22000 ) N ;
    - u_logic_6 LOGICx8_ASAP7_75t_R + PLACED ( 24000 26000 ) N ;
    - u_logic_7 LOGICx8_ASAP7_75t_L + PLACED ( 24000 30000 ) N ;
    - u_logic_8 LOGICx8_ASAP7_75t_R + PLACED ( 24000 34000 ) N ;
    - u_logic_9
      LOGICx8_ASAP7_75t_SL + PLACED ( 24000 38000 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 1000 1270 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 33000 1000 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 33108 1000 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 33216 1000 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 34404 1000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
