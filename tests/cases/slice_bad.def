VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 148122 181980 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 2723 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 100080 N DO 2723 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 181170 N DO 2723 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_rf fakeregfile_128x64 + FIXED ( 540 90000 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 540 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 42000 540 ) N ;
    - buf0 BUFx2_ASAP7_75t_R + PLACED ( 44000 540 ) N ;
END COMPONENTS
PINS 5 ;
    - ing_valid + NET ing_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 50004 181938 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60004 181938 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 70004 181938 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 80004 181938 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M6 ( -1000 -144 ) ( 1000 144 ) + FIXED ( 74000 90000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 50100 540 ) ( 50100 181440 ) ;
END SPECIALNETS
NETS 4 ;
    - ing_valid ( PIN ing_valid ) ( buf0 A ) ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
