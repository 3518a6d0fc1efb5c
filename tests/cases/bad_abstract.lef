# Case for the abstract check: fill_tvalid stands inside the block, M3 is
# obstructed over the keep-out, and M6 has no obstruction
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pectolite_sde
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN pll_a_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.148 0 44.172 0.084 ;
    END
  END pll_a_clk
  PIN site_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.988 0.084 50.012 ;
    END
  END site_rx_data[0]
  PIN fill_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.988 60 60.012 60.084 ;
    END
  END fill_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  50 2.16 51.6 77.84 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  60 2.16 61.6 77.84 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
    LAYER M2 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
    LAYER M3 ;
     RECT  0 0 100 80 ;
    LAYER M4 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
    LAYER M5 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
    LAYER M7 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
    LAYER M8 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
    LAYER M9 ;
     RECT  0 42.16 100 80 ;
     RECT  42.16 0 100 42.16 ;
  END
END pectolite_sde
END LIBRARY
