VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - inv_a INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - inv_b INVx2_ASAP7_75t_SL + PLACED ( 540 0 ) FS ;
    - inv_c INVx2_ASAP7_75t_SL + PLACED ( 1080 0 ) FS ;
    - inv_d INVx2_ASAP7_75t_R + PLACED ( 1620 0 ) FS ;
END COMPONENTS
END DESIGN
