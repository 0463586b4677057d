# Bad floorplan: a directory SRAM turned by 90 degrees, two memory-controller pins swapped, and a die smaller than the fixed outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 244026 120960 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4439 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4439 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t 2160 118530 FS DO 4439 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_dir_bank_0.u_sram.u_macro fakeram_256x64 + FIRM ( 2160 100000 ) E ;
    - u_intake.r_valid DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 104 )
        + FIXED ( 117328 0 ) N ;
    - mc_req_valid + NET mc_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 3780 0 ) N ;
    - mc_req_ready + NET mc_req_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 3612 0 ) N ;
    - core0_req_valid + NET core0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 104 )
        + FIXED ( 40380 0 ) N ;
END PINS
END DESIGN
