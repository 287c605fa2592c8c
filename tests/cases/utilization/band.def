VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57600 22680 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
- flop0 sg13g2_dfrbp_1 + PLACED ( 4800 3780 ) N ;
- flop1 sg13g2_dfrbp_1 + PLACED ( 18720 3780 ) N ;
- flop2 sg13g2_dfrbp_1 + PLACED ( 32640 3780 ) N ;
- flop3 sg13g2_dfrbp_1 + PLACED ( 4800 7560 ) FS ;
- flop4 sg13g2_dfrbp_1 + PLACED ( 18720 7560 ) FS ;
- flop5 sg13g2_dfrbp_1 + PLACED ( 32640 7560 ) FS ;
- flop6 sg13g2_dfrbp_1 + PLACED ( 4800 11340 ) N ;
- fill0 sg13g2_fill_8 + PLACED ( 18720 11340 ) N ;
- fill1 sg13g2_fill_8 + PLACED ( 22560 11340 ) N ;
- fill2 sg13g2_fill_8 + PLACED ( 26400 11340 ) N ;
- fill3 sg13g2_fill_8 + PLACED ( 30240 11340 ) N ;
- fill4 sg13g2_fill_8 + PLACED ( 34080 11340 ) N ;
END COMPONENTS
END DESIGN
