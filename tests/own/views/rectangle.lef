VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO culcairn_scu
  FOREIGN culcairn_scu 0 0 ;
  CLASS BLOCK ;
  SIZE 303.48 BY 203.04 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.712 0.2 53.736 ;
    END
  END clk
  PIN tr_msg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.408 102.4 153.432 102.6 ;
    END
  END tr_msg_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  135.28 1.071 136.88 201.969 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  138.48 1.071 140.08 201.969 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M2 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M3 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M4 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M5 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M6 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M7 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M8 ;
      RECT  0 0 303.48 203.04 ;
    LAYER M9 ;
      RECT  0 0 303.48 203.04 ;
  END
END culcairn_scu

END LIBRARY
