VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 5 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_lvt BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) N ;
- u_slvt0 BUFx2_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
- u_slvt1 INVx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
- u_slvt2 NAND2xp5_ASAP7_75t_SL + PLACED ( 3780 0 ) N ;
END COMPONENTS
END DESIGN
