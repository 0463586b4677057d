# Cut layout: the file ends inside COMPONENTS, as an interrupted write leaves it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259956 131760 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4734 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_scan_mux_clk.u_mux AO22x2_ASAP7_75t_L + PLACED ( 124840 2160 ) N ;
    - u_gate_fill.u_icg ICGx4_ASAP7_75t_R + FIXED ( 74520 40770 ) N ;
