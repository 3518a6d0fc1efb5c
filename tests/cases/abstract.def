# Case for the abstract check: a small layout with its keep-out at (2.16, 2.16)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pectolite_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 42160 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 42160 N DO 1700 BY 1 STEP 54 0 ;
PINS 5 ;
    - pll_a_clk + NET pll_a_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 84 )
      + PLACED ( 44160 0 ) N ;
    - site_rx_data[0] + NET site_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 84 12 )
      + PLACED ( 0 50000 ) N ;
    - fill_tvalid + NET fill_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -84 ) ( 12 0 )
      + PLACED ( 60000 80000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
END DESIGN
