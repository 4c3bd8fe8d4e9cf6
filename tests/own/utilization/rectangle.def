VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rectangle ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
ROW row_0 asap7sc7p5t 0 0 FS DO 200 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 540 0 ) FS ;
END COMPONENTS
END DESIGN
