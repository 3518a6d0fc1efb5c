VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 6 ;
    - u0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u2 BUFx4_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u4 DFFHQNx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u5 TAPCELL_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
END COMPONENTS
END DESIGN
