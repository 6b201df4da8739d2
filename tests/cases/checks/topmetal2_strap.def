VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NONDEFAULTRULES 1 ;
  - CTS_2W2S
    + LAYER TopMetal1 WIDTH 1640 SPACING 1640
    + LAYER TopMetal2 WIDTH 2000 SPACING 4000
  ;
END NONDEFAULTRULES
PINS 2 ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
    + PORT
      + LAYER TopMetal1 ( -1640 -50000 ) ( 1640 50000 )
      + FIXED ( 100000 50000 ) N ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
    + PORT
      + LAYER TopMetal2 ( -100000 -2000 ) ( 100000 2000 )
      + FIXED ( 100000 20000 ) N ;
END PINS
SPECIALNETS 2 ;
  - VDD ( * VDD ) + USE POWER
    + ROUTED TopMetal1 3280 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 ) ;
  - VSS ( * VSS ) + USE GROUND
    + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 20000 ) ( 200000 20000 ) ;
END SPECIALNETS
END DESIGN
