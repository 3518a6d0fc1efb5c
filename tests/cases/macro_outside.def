# Case for the floorplan check: one FIFO macro lies 0.027 um above the core top
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pectolite_sde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 252180 210870 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4590 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 208440 FS DO 4590 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_ingress.u_fifo0.u_macro fakeregfile_64x64 + FIRM ( 150012 180737 ) N ;
    - g_lane\[0\].u_lane.site_tx_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 120000 120000 ) N ;
END COMPONENTS
PINS 3 ;
    - site_tx_valid[0] + NET site_tx_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 )
      + PLACED ( 252168 100000 ) N ;
    - fill_tvalid + NET fill_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 150000 210858 ) N ;
    - pll_a_clk + NET pll_a_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 )
      + PLACED ( 20000 12 ) N ;
END PINS
NETS 3 ;
    - site_tx_valid[0] ( PIN site_tx_valid[0] ) ( g_lane\[0\].u_lane.site_tx_valid$_DFF_P_ QN ) ;
    - fill_tvalid ( PIN fill_tvalid ) ( _000001_ A ) ;
    - pll_a_clk ( PIN pll_a_clk ) ( g_lane\[0\].u_lane.site_tx_valid$_DFF_P_ CLK ) ;
END NETS
END DESIGN
