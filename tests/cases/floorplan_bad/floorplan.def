VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1529760 748440 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 3167 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 740880 N DO 3167 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
- u_history0 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 4880 607690 ) S ;
- u_history1 RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 822320 607690 ) N ;
- u_coef RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 740580 3780 ) N ;
- first_flop sg13g2_sdfrbp_1 + PLACED ( 300000 300000 ) N ;
- last_flop sg13g2_sdfrbp_1 + PLACED ( 310000 300000 ) N ;
- scan_gate sg13g2_and2_1 + PLACED ( 305000 300000 ) N ;
- scan_delay sg13g2_dlygate4sd3_1 + PLACED ( 315000 300000 ) N ;
END COMPONENTS
PINS 3 ;
- adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 400000 748440 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 760000 748440 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal4 ( -100 0 ) ( 100 500 ) + PLACED ( 762000 748440 ) S ;
END PINS
NETS 6 ;
- adc_data[0] ( PIN adc_data[0] ) ( first_flop D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) ;
- first_q ( first_flop Q ) ( scan_gate A ) ;
- gated_q ( scan_gate X ) ( last_flop SCD ) ;
- last_q ( last_flop Q ) ( scan_delay A ) ;
- scan_out[0] ( PIN scan_out[0] ) ( scan_delay X ) ;
END NETS
END DESIGN
