# Pin doc case: a floorplan DEF whose PINS section was cut off in the middle of a shape
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 50040 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1780 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1780 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47610 N DO 1780 BY 1 STEP 54 0 ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 40000 0 ) N ;
    - core1_req_data[0] + NET core1_req_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16
        + FIXED ( 30500 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 20004 ) N ;
END PINS
END DESIGN
