# Hand-off read-back case: a block that passes both read-back checks
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO handoff_block
  FOREIGN handoff_block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk_bx
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 9.93 9.5 10.07 10 ;
    END
  END clk_bx
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 4.7 0.8 5.3 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 19.2 4.7 20 5.3 ;
    END
  END data_out
  OBS
    LAYER met1 ;
      RECT 0 0 20 10 ;
  END
END handoff_block

END LIBRARY
