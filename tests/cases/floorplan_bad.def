VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 50040 FS DO 92 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 98640 N DO 1800 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_staging.bank0.u_ram fakeram7_64x256 + FIXED ( 60000 40000 ) FS ;
- u_staging.bank1.u_ram fakeram7_64x256 + FIXED ( 10000 52000 ) N ;
- u_accum.bank0_lo.u_ram fakeregfile_128x64 + FIXED ( 95000 1080 ) N ;
- u_inv INVx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 31000 1080 ) N ;
- u_tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS

PINS 7 ;
- rf_rd_req + NET rf_rd_req + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 0 ) N ;
- rf_wr_valid + NET rf_wr_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 80000 ) E ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 100000 50000 ) W ;
- disp_ready + NET disp_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 90000 100000 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 5000 100000 ) S ;
- ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -200 0 ) ( 200 400 ) + PLACED ( 8000 100000 ) S ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 15000 0 ) N ;
END PINS

NETS 7 ;
- rf_rd_req ( PIN rf_rd_req ) ( u_buf Y ) ;
- rf_wr_valid ( PIN rf_wr_valid ) ;
- clk ( PIN clk ) ;
- disp_ready ( PIN disp_ready ) ( u_inv Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_inv A ) ;
- ahb_hsel ( PIN ahb_hsel ) ( u_buf A ) ;
- rst_n ( PIN rst_n ) ;
END NETS

END DESIGN
