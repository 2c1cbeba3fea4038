VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO alkes_slice
  FOREIGN alkes_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 181.44 BY 120.96 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.684 0 90.732 0.4 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 10 181.44 10.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 12 181.44 12.2 ;
    END
  END VSS
END alkes_slice

END LIBRARY
