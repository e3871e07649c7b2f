VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ccs_pipe
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ccs_pipe 0 0 ;
  SIZE 10.8 BY 10.8 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0 5.376 0.216 5.4 ;
    END
  END clk
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.688 0.216 2.712 ;
    END
  END d
  PIN q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 8.064 0.216 8.088 ;
    END
  END q
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
  END
END ccs_pipe

END LIBRARY
