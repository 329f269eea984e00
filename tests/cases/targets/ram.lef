VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_ram
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 3.24 BY 10.26 ;
  PIN addr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.056 0.024 1.104 ;
    END
  END addr
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.136 0.024 2.184 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.216 0.024 3.264 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
        RECT 1.000 9.000 2.000 9.100 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
        RECT 1.000 8.000 2.000 8.100 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 3.24 10.26 ;
  END
END case_ram

END LIBRARY
