VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core

MACRO LOGICx8_ASAP7_75t_R
  CLASS CORE ;
  SIZE 8.0 BY 4.0 ;
  PIN A
    DIRECTION INPUT ;
    PORT
      CLASS CORE ;
      LAYER M1 ;
        RECT 0.1 0.1 0.2 0.2 ;
    END
  END A
END LOGICx8_ASAP7_75t_R

MACRO LOGICx8_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 8.0 BY 4.0 ;
END LOGICx8_ASAP7_75t_SL

MACRO LOGICx8_ASAP7_75t_L
  CLASS CORE ;
  SIZE 8.0 BY 4.0 ;
END LOGICx8_ASAP7_75t_L

MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R

MACRO FILLER_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.108 BY 0.27 ;
END FILLER_ASAP7_75t_R

MACRO DECAPx10_ASAP7_75t_SL
  CLASS CORE SPACER ;
  SIZE 1.188 BY 0.27 ;
END DECAPx10_ASAP7_75t_SL

MACRO ram
  CLASS BLOCK ;
  SIZE 20.0 BY 30.0 ;
END ram

MACRO part
  CLASS BLOCK ;
  SIZE 40.0 BY 48.0 ;
END part

MACRO pll
  CLASS BLOCK ;
  SIZE 6.0 BY 8.0 ;
END pll

END LIBRARY
