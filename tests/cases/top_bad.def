VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kerrera_ctr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 312930 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 11000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 150000 100080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 312120 N DO 11000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_slice0 ctr_slice + FIXED ( 1680 12000 ) N ;
    - u_slice1 ctr_slice + FIXED ( 161880 12000 ) N ;
    - buf0 BUFx2_ASAP7_75t_R + PLACED ( 152000 100080 ) N ;
END COMPONENTS
END DESIGN
