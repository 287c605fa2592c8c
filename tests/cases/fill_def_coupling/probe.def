VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 50000 ) ;
PINS 2 ;
    - a + NET victim + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 5000 25000 ) N ;
    - b + NET victim + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 45000 25000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VSS + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 1000 ) ( 50000 1000 ) ;
END SPECIALNETS
NETS 1 ;
    - victim ( PIN a ) ( PIN b ) + USE SIGNAL
      + ROUTED Metal3 ( 5000 25000 ) ( 45000 25000 ) ;
END NETS
END DESIGN
