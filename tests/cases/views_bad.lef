VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sme
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
  END din
  # turned around, and dbus[1] left out
  PIN dout
    DIRECTION INPUT ;
    USE SIGNAL ;
  END dout
  PIN dbus[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END dbus[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END sme

END LIBRARY
