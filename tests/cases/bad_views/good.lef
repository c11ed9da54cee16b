# Abstract of block.def
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO block
  CLASS BLOCK ;
  FOREIGN block 0 0 ;
  ORIGIN 0 0 ;
  SIZE 100 BY 50 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT 5 9.2 95 10.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT 5 29.2 95 30.8 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 49.93 49.51 50.07 50 ;
    END
  END clk
  PIN d[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 19.93 0 20.07 0.49 ;
    END
  END d[0]
  PIN d[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 29.93 0 30.07 0.49 ;
    END
  END d[1]
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 24.85 0.49 25.15 ;
    END
  END en
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 99.51 24.85 100 25.15 ;
    END
  END q
  OBS
    LAYER met1 ;
      RECT 0 0 100 50 ;
    LAYER met2 ;
      RECT 0 0 100 50 ;
    LAYER met3 ;
      RECT 0 0 100 50 ;
    LAYER met4 ;
      RECT 0 0 100 50 ;
  END
END block

END LIBRARY
