VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_bad
  FOREIGN handoff_bad 0 0 ;
  CLASS CORE ;
  SIZE 10.8 BY 10.8 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 2.007 0 2.025 0.144 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 4.005 0 4.023 0.144 ;
    END
  END b
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.388 0.144 5.412 ;
    END
  END clk
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.656 5.388 10.8 5.412 ;
    END
  END y
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 10.3 10.3 ;
  END
END handoff_bad

END LIBRARY
