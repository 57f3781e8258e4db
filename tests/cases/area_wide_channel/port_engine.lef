# Outline of a partition for the channel case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO port_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.008 BY 80.028 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 50.000 79.900 50.024 80.028 ;
    END
  END clk_core
END port_engine

END LIBRARY
