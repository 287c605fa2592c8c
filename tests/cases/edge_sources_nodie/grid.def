VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 1 ;
    - via7_4000_4000 + VIARULE TopVia2Array + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 500 500 500 500  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 10000 ) ( 60000 10000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 5000 2000 ) ( 55000 2000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 20000 10000 ) via7_4000_4000
      NEW TopMetal2 0 + SHAPE STRIPE ( 20000 30000 ) via7_4000_4000 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 40000 0 ) ( 40000 40000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 20000 ) ( 30000 20000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 30000 20000 ) ( 60000 * )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 60000 37000 ) ( 0 37000 )
      NEW TopMetal2 0 + SHAPE STRIPE ( 40000 20000 ) via7_4000_4000
      NEW TopMetal2 0 + SHAPE STRIPE ( 40000 37000 ) via7_4000_4000 ;
END SPECIALNETS
END DESIGN
