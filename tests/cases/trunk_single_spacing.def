# Trunk at the default spacing: the south-west rib runs on M6 one track from two signal nets, 0.032 um
# apart. The wires are cut from a route under the double-width rule, which the router wrote as TAPER
# at the default width and spacing; the rule below is the default width with double spacing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250560 125280 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 18 SPACING 36
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
      + LAYER M7 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - clk_rib_south_west BUFx24_ASAP7_75t_L + FIXED ( 81216 21600 ) N ;
    - u_gate_fill.u_icg ICGx4_ASAP7_75t_L + FIXED ( 75276 38880 ) N ;
    - u_gate_core_0.u_icg ICGx4_ASAP7_75t_L + FIXED ( 70146 10260 ) N ;
    - u_gate_core_1.u_icg ICGx4_ASAP7_75t_L + FIXED ( 98982 15660 ) N ;
    - rebuffer1919 INVx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 138510 19980 ) N ;
    - rebuffer2251 INVx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 87210 21060 ) N ;
END COMPONENTS
NETS 3 ;
    - clk_rib_south_west_net ( u_gate_fill.u_icg CLK ) ( u_gate_core_0.u_icg CLK ) ( u_gate_core_1.u_icg CLK ) ( clk_rib_south_west Y ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M4 TAPER ( 99516 15852 ) RECT ( 11 -12 61 12 )
      NEW M5 TAPER ( 99516 15952 ) RECT ( -12 15 12 28 )
      NEW M4 TAPER ( 82812 21708 ) RECT ( 11 -12 61 12 )
      NEW M2 TAPER ( 82809 21717 ) RECT ( 5 -9 23 9 )
      NEW M5 TAPER ( 82812 21712 ) RECT ( -12 15 12 57 )
      NEW M4 TAPER ( 75756 39036 ) RECT ( 11 -12 61 12 )
      NEW M5 TAPER ( 75756 39120 ) RECT ( -12 15 12 28 )
      NEW M3 TAPER ( 75753 39036 ) RECT ( -9 8 9 20 )
      NEW M4 TAPER ( 70764 10428 ) RECT ( 11 -12 49 12 )
      NEW M5 TAPER ( 70764 10640 ) RECT ( -12 15 12 28 )
      NEW M7 TAPER ( 99344 15952 ) ( * 20624 )
      NEW M7 TAPER ( 87568 20624 ) ( * 21712 )
      NEW M7 TAPER ( 76048 21712 ) ( * 39120 )
      NEW M7 TAPER ( 74768 10512 ) ( * 21712 )
      NEW M7 TAPER ( 71376 10512 ) ( * 10640 )
      NEW M6 TAPER ( 75756 39120 ) ( 76048 * )
      NEW M6 TAPER ( 82812 21712 ) ( 87568 * )
      NEW M6 TAPER ( 76048 21712 ) ( 82812 * )
      NEW M6 TAPER ( 74768 21712 ) ( 76048 * )
      NEW M6 TAPER ( 87568 20624 ) ( 99344 * )
      NEW M6 TAPER ( 99344 15952 ) ( 99516 * )
      NEW M6 TAPER ( 70764 10640 ) ( 71376 * )
      NEW M6 TAPER ( 71376 10512 ) ( 74768 * )
      NEW M5 TAPER ( 99516 15852 ) ( * 15952 )
      NEW M5 TAPER ( 82812 21708 ) ( * 21712 )
      NEW M5 TAPER ( 75756 39036 ) ( * 39120 )
      NEW M5 TAPER ( 70764 10428 ) ( * 10640 )
      NEW M4 TAPER ( 75753 39036 ) ( 75756 * )
      NEW M4 TAPER ( 82809 21708 ) ( 82812 * )
      NEW M4 TAPER ( 99513 15852 ) ( 99516 * )
      NEW M4 TAPER ( 70749 10428 ) ( 70764 * )
      NEW M3 TAPER ( 99513 15813 ) ( * 15852 )
      NEW M3 TAPER ( 82809 21708 ) ( * 21717 )
      NEW M3 TAPER ( 75753 39033 ) ( * 39036 )
      NEW M3 TAPER ( 70749 10413 ) ( * 10428 )
      NEW M6 TAPER ( 76048 39120 ) VIA67
      NEW M6 TAPER ( 87568 21712 ) VIA67
      NEW M6 TAPER ( 76048 21712 ) VIA67
      NEW M6 TAPER ( 74768 21712 ) VIA67
      NEW M6 TAPER ( 99344 20624 ) VIA67
      NEW M6 TAPER ( 87568 20624 ) VIA67
      NEW M6 TAPER ( 99344 15952 ) VIA67
      NEW M6 TAPER ( 71376 10640 ) VIA67
      NEW M6 TAPER ( 74768 10512 ) VIA67
      NEW M6 TAPER ( 71376 10512 ) VIA67
      NEW M5 TAPER ( 75756 39120 ) VIA56
      NEW M5 TAPER ( 82812 21712 ) VIA56
      NEW M5 TAPER ( 99516 15952 ) VIA56
      NEW M5 TAPER ( 70764 10640 ) VIA56
      NEW M4 TAPER ( 75756 39036 ) VIA45
      NEW M4 TAPER ( 82812 21708 ) VIA45
      NEW M4 TAPER ( 99516 15852 ) VIA45
      NEW M4 TAPER ( 70764 10428 ) VIA45
      NEW M3 TAPER ( 75753 39036 ) VIA34
      NEW M3 TAPER ( 82809 21708 ) VIA34
      NEW M3 TAPER ( 99513 15852 ) VIA34
      NEW M3 TAPER ( 70749 10428 ) VIA34
      NEW M2 TAPER ( 75753 39033 ) VIA23
      NEW M2 TAPER ( 82809 21717 ) VIA23
      NEW M2 TAPER ( 99513 15813 ) VIA23
      NEW M2 TAPER ( 70749 10413 ) VIA23
      NEW M1 TAPER ( 82809 21717 ) VIA12 ;
    - net1919 ( rebuffer1919 Y ) + USE SIGNAL
      + ROUTED M6 ( 95196 20688 ) ( 110844 * )
      NEW M5 ( 95196 20688 ) VIA56
      NEW M5 ( 110844 20688 ) VIA56 ;
    - _021017_ ( rebuffer2251 A ) + USE SIGNAL
      + ROUTED M6 ( 84156 20688 ) ( 88956 * )
      NEW M6 ( 88956 20688 ) VIA67 ;
END NETS
END DESIGN
