VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ctr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 148.122 BY 181.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 51.168 181.896 51.192 181.98 ;
    END
  END clk
END ctr_slice

END LIBRARY
