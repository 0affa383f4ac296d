VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jessore_pdet ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 20160 18900 N DO 1000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 22680 FS DO 1000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 20160 955080 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_dechirp.u_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 300000 300000 ) W ;
- u_agc.cap_i_0 sg13g2_buf_1 + PLACED ( 20160 18900 ) N ;
- u_agc.cap_i_1 sg13g2_buf_1 + PLACED ( 40320 22680 ) FS ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 999900 500000 ) N ;
- evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + PLACED ( 100 500000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 500000 999900 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ;
- evt_valid ( PIN evt_valid ) ;
- apb_psel ( PIN apb_psel ) ;
END NETS
END DESIGN
