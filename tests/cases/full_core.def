# Bad utilization: cells and taps cover 90 % of a four-row core, above the 72 % ceiling
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 5400 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - gate_0 AO22x1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2430 ) FS ;
    - gate_1 AO22x1_ASAP7_75t_R + PLACED ( 3618 2430 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2700 ) N ;
    - gate_2 AO22x1_ASAP7_75t_R + PLACED ( 3618 2700 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2970 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 2268 2970 ) FS ;
    - gate_3 AO22x1_ASAP7_75t_R + PLACED ( 3618 2970 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 4104 2160 ) N ;
END COMPONENTS
END DESIGN
