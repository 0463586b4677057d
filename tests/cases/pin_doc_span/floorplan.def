# Pin doc case: every pin group of the block with a few bits each, on a die of 100.44 x 50.04 um
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 50040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1780 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47610 N DO 1780 BY 1 STEP 54 0 ;
PINS 25 ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 21012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 40000 0 ) N ;
    - core0_req_data[0] + NET core0_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 20500 0 ) N ;
    - core0_req_data[1] + NET core0_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 21000 0 ) N ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 20000 0 ) N ;
    - core1_req_data[0] + NET core1_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 30500 0 ) N ;
    - core1_req_data[1] + NET core1_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 31000 0 ) N ;
    - core1_req_valid + NET core1_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 30000 0 ) N ;
    - core2_req_data[0] + NET core2_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 50500 0 ) N ;
    - core2_req_data[1] + NET core2_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 51000 0 ) N ;
    - core2_req_valid + NET core2_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 50000 0 ) N ;
    - core3_req_data[0] + NET core3_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 60500 0 ) N ;
    - core3_req_data[1] + NET core3_req_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 61000 0 ) N ;
    - core3_req_valid + NET core3_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 60000 0 ) N ;
    - desc_data[0] + NET desc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 70500 0 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 70000 0 ) N ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 20520 ) N ;
    - l2w_data[0] + NET l2w_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 80500 0 ) N ;
    - l2w_valid + NET l2w_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 80000 0 ) N ;
    - mc_fill_data[0] + NET mc_fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 10500 0 ) N ;
    - mc_fill_data[1] + NET mc_fill_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 11000 0 ) N ;
    - mc_req_valid + NET mc_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 10000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20004 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 22000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22500 ) N ;
END PINS
END DESIGN
