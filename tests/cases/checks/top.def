VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104000 112000 ) ;
ROW ROW_0 core 0 540 N DO 1925 BY 410 STEP 54 270 ;
COMPONENTS 15 ;
    - u_part_sw part + FIXED ( 2000 2000 ) N ;
    - u_part_nw part + FIXED ( 2000 62000 ) N ;
    - u_part_se part + FIXED ( 62000 2000 ) FN ;
    - u_part_ne part + FIXED ( 62000 62000 ) FN ;
    - u_pll pll + FIXED ( 49000 20000 ) N ;
    - u_spine_0 LOGICx8_ASAP7_75t_R + PLACED ( 44000 2000 ) N ;
    - u_spine_1 LOGICx8_ASAP7_75t_R + PLACED ( 44000 40000 ) N ;
    - u_spine_2 LOGICx8_ASAP7_75t_R + PLACED ( 44000 60000 ) N ;
    - u_spine_3 LOGICx8_ASAP7_75t_L + PLACED ( 44000 80000 ) N ;
    - u_spine_4 LOGICx8_ASAP7_75t_R + PLACED ( 50000 90000 ) N ;
    - u_spine_5 LOGICx8_ASAP7_75t_SL + PLACED ( 50000 100000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 10000 55000 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10108 55000 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 20000 55000 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_SL + SOURCE DIST + PLACED ( 80000 55000 ) N ;
END COMPONENTS
END DESIGN
