VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wbl_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 56160 112320 ) ;
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 28080 112272 ) S ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20016 112272 ) S ;
    - rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20016 0 ) N ;
    - txb_in_valid[0] + NET txb_in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 56112 50016 ) W ;
    - txb_out_valid[0] + NET txb_out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 0 60000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 112272 ) S ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) + USE CLOCK ;
    - rx_data[0] ( PIN rx_data[0] ) + USE SIGNAL ;
    - rx_valid ( PIN rx_valid ) + USE SIGNAL ;
    - txb_in_valid[0] ( PIN txb_in_valid[0] ) + USE SIGNAL ;
    - txb_out_valid[0] ( PIN txb_out_valid[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
