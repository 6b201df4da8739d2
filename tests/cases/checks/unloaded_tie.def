VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unloaded_tie ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 15120 ) ;
COMPONENTS 4 ;
    - tie_used sg13g2_tiehi + PLACED ( 960 3780 ) N ;
    - tie_idle sg13g2_tiehi + PLACED ( 2880 3780 ) N ;
    - gate sg13g2_nand2_1 + PLACED ( 4800 3780 ) N ;
    - spare_00_inv sg13g2_inv_1 + PLACED ( 6720 3780 ) N ;
END COMPONENTS
PINS 1 ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - high ( tie_used L_HI ) ( gate A ) ( gate B ) + USE SIGNAL ;
    - out ( PIN out ) ( gate Y ) + USE SIGNAL ;
    - spare_low ( spare_00_inv A ) + USE SIGNAL ;
END NETS
END DESIGN
