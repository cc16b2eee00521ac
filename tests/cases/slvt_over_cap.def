VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - inv0 INVx2_ASAP7_75t_SL + PLACED ( 2000 540 ) N ;
    - inv1 INVx2_ASAP7_75t_SL + PLACED ( 3000 540 ) N ;
    - nand0 NAND2x1_ASAP7_75t_SL + PLACED ( 4000 540 ) N ;
    - nand1 NAND2x1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
    - buf0 BUFx2_ASAP7_75t_L + PLACED ( 6000 540 ) N ;
END COMPONENTS
END DESIGN
