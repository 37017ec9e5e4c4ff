VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbl_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57240 112320 ) ;
PINS 18 ;
    - rx_clk + NET rx_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1200 0 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1584 0 ) N ;
    - rx_data[2] + NET rx_data[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2016 0 ) N ;
    - rx_data[1] + NET rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2400 0 ) N ;
    - rx_rst_n + NET rx_rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2784 0 ) N ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3168 0 ) N ;
    - ptx_valid + NET ptx_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 29088 0 ) N ;
    - ptx_data[0] + NET ptx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 29472 0 ) N ;
    - txb_out_valid[0] + NET txb_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 50016 ) E ;
    - rxb_in_valid[0] + NET rxb_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( -16 0 ) ( 16 48 ) + PLACED ( 0 80016 ) E ;
    - txb_in_valid[0] + NET txb_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 57240 50016 ) W ;
    - rxb_out_valid[0] + NET rxb_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M6 ( -16 0 ) ( 16 48 ) + PLACED ( 57240 80016 ) W ;
    - lane_id[0] + NET lane_id[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 15216 112320 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20016 112320 ) S ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 24000 112320 ) S ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 28080 112320 ) S ;
    - ptx_clk + NET ptx_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 32016 112320 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 40032 112320 ) S ;
END PINS
NETS 18 ;
    - rx_clk ( PIN rx_clk ) + USE CLOCK ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
    - rx_data[2] ( PIN rx_data[2] ) + USE SIGNAL ;
    - rx_data[1] ( PIN rx_data[1] ) + USE SIGNAL ;
    - rx_rst_n ( PIN rx_rst_n ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) + USE SIGNAL ;
    - ptx_valid ( PIN ptx_valid ) + USE SIGNAL ;
    - ptx_data[0] ( PIN ptx_data[0] ) + USE SIGNAL ;
    - txb_out_valid[0] ( PIN txb_out_valid[0] ) + USE SIGNAL ;
    - rxb_in_valid[0] ( PIN rxb_in_valid[0] ) + USE SIGNAL ;
    - txb_in_valid[0] ( PIN txb_in_valid[0] ) + USE SIGNAL ;
    - rxb_out_valid[0] ( PIN rxb_out_valid[0] ) + USE SIGNAL ;
    - lane_id[0] ( PIN lane_id[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) + USE CLOCK ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
    - ptx_clk ( PIN ptx_clk ) + USE CLOCK ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
