VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 20 ;
  PIN out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 99.7 2.85 100.0 3.15 ;
    END
  END out
END part
END LIBRARY
