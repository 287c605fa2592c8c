VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 49140 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 188 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 188 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 188 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 188 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 188 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 188 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 188 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 188 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 188 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 188 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 188 BY 1 STEP 480 0 ;
TRACKS X 0 DO 209 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 103 STEP 480 LAYER Metal1 ;
TRACKS X 0 DO 239 STEP 420 LAYER Metal2 ;
TRACKS Y 0 DO 118 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 209 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 103 STEP 480 LAYER Metal3 ;
TRACKS X 0 DO 239 STEP 420 LAYER Metal4 ;
TRACKS Y 0 DO 118 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 29 STEP 3480 LAYER Metal5 ;
TRACKS Y 0 DO 103 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 44 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 21 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 25 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 12 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 20 ;
    - clk_buf sg13g2_buf_4 + PLACED ( 9600 3780 ) N ;
    - late_0 sg13g2_dlygate4sd3_1 + PLACED ( 19200 7560 ) FS ;
    - late_1 sg13g2_dlygate4sd3_1 + PLACED ( 24960 7560 ) FS ;
    - late_2 sg13g2_dlygate4sd3_1 + PLACED ( 30720 7560 ) FS ;
    - late_3 sg13g2_dlygate4sd3_1 + PLACED ( 36480 7560 ) FS ;
    - late_4 sg13g2_dlygate4sd3_1 + PLACED ( 42240 7560 ) FS ;
    - late_5 sg13g2_dlygate4sd3_1 + PLACED ( 48000 7560 ) FS ;
    - late_6 sg13g2_dlygate4sd3_1 + PLACED ( 19200 11340 ) N ;
    - late_7 sg13g2_dlygate4sd3_1 + PLACED ( 24960 11340 ) N ;
    - late_8 sg13g2_dlygate4sd3_1 + PLACED ( 30720 11340 ) N ;
    - late_9 sg13g2_dlygate4sd3_1 + PLACED ( 36480 11340 ) N ;
    - late_10 sg13g2_dlygate4sd3_1 + PLACED ( 42240 11340 ) N ;
    - late_11 sg13g2_dlygate4sd3_1 + PLACED ( 48000 11340 ) N ;
    - f0 sg13g2_sdfrbp_1 + PLACED ( 14400 18900 ) N ;
    - f1 sg13g2_sdfrbp_1 + PLACED ( 48000 18900 ) N ;
    - f2 sg13g2_sdfrbp_1 + PLACED ( 14400 26460 ) N ;
    - f3 sg13g2_sdfrbp_1 + PLACED ( 62400 26460 ) N ;
    - hop_buf sg13g2_buf_2 + PLACED ( 38400 22680 ) FS ;
    - keep_buf sg13g2_buf_2 + PLACED ( 52800 34020 ) N ;
    - idle_buf sg13g2_buf_2 + PLACED ( 24000 34020 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 300 19200 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 300 24000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 300 28800 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 300 33600 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 300 38400 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 99700 24000 ) N ;
    - keep_out + NET keep_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -300 -140 ) ( 300 140 )
        + PLACED ( 99700 28800 ) N ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( clk_buf A ) + USE CLOCK ;
    - clk_root ( clk_buf X ) ( f0 CLK ) ( f1 CLK ) ( f2 CLK ) ( late_0 A ) + USE CLOCK ;
    - late_net_0 ( late_0 X ) ( late_1 A ) + USE CLOCK ;
    - late_net_1 ( late_1 X ) ( late_2 A ) + USE CLOCK ;
    - late_net_2 ( late_2 X ) ( late_3 A ) + USE CLOCK ;
    - late_net_3 ( late_3 X ) ( late_4 A ) + USE CLOCK ;
    - late_net_4 ( late_4 X ) ( late_5 A ) + USE CLOCK ;
    - late_net_5 ( late_5 X ) ( late_6 A ) + USE CLOCK ;
    - late_net_6 ( late_6 X ) ( late_7 A ) + USE CLOCK ;
    - late_net_7 ( late_7 X ) ( late_8 A ) + USE CLOCK ;
    - late_net_8 ( late_8 X ) ( late_9 A ) + USE CLOCK ;
    - late_net_9 ( late_9 X ) ( late_10 A ) + USE CLOCK ;
    - late_net_10 ( late_10 X ) ( late_11 A ) + USE CLOCK ;
    - clk_late ( late_11 X ) ( f3 CLK ) + USE CLOCK ;
    - scan_in ( PIN scan_in ) ( f0 SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SCE ) ( f1 SCE ) ( f2 SCE ) ( f3 SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( f0 RESET_B ) ( f1 RESET_B ) ( f2 RESET_B ) ( f3 RESET_B ) + USE SIGNAL ;
    - din ( PIN din ) ( f0 D ) ( idle_buf A ) + USE SIGNAL ;
    - f0_q ( f0 Q ) ( f1 SCD ) + USE SIGNAL ;
    - f0_qn ( f0 Q_N ) ( f1 D ) + USE SIGNAL ;
    - f1_q ( f1 Q ) ( hop_buf A ) ( keep_buf A ) + USE SIGNAL ;
    - hop_out ( hop_buf X ) ( f2 SCD ) + USE SIGNAL ;
    - f1_qn ( f1 Q_N ) ( f2 D ) + USE SIGNAL ;
    - f2_q ( f2 Q ) ( f3 SCD ) + USE SIGNAL ;
    - f2_qn ( f2 Q_N ) ( f3 D ) + USE SIGNAL ;
    - scan_out ( f3 Q ) ( PIN scan_out ) + USE SIGNAL ;
    - keep_out ( keep_buf X ) ( PIN keep_out ) + USE SIGNAL ;
END NETS
END DESIGN
