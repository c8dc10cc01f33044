VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wmb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN wmb_bank 0 0 ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.976 0 10.024 0.1 ;
    END
  END clk
END wmb_bank

END LIBRARY
