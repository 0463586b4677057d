# Trunk at single width: the root and spine nets run on M6 and M7 as TAPER, at the default width,
# while the net from the clk mux to the root keeps its rule apart from half a micron at its pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kasese_tsc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260064 131760 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER M1 WIDTH 36 SPACING 36
      + LAYER M2 WIDTH 36 SPACING 36
      + LAYER M3 WIDTH 36 SPACING 36
      + LAYER M4 WIDTH 48 SPACING 48
      + LAYER M5 WIDTH 48 SPACING 48
      + LAYER M6 WIDTH 64 SPACING 64
      + LAYER M7 WIDTH 64 SPACING 64
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_scan_mux_clk.u_mux AO22x2_ASAP7_75t_L + FIRM ( 124840 2160 ) N ;
    - clk_root BUFx12f_ASAP7_75t_L + FIRM ( 128790 2160 ) N ;
    - clk_spine BUFx24_ASAP7_75t_L + FIRM ( 124740 46440 ) N ;
    - clk_rib_north BUFx24_ASAP7_75t_L + FIRM ( 124740 82080 ) N ;
END COMPONENTS
NETS 3 ;
    - _000100_ ( u_scan_mux_clk.u_mux Y ) ( clk_root A ) + USE SIGNAL + NONDEFAULTRULE clock_trunk
      + ROUTED M6 TAPER ( 125037 3087 ) ( 125537 * )
      NEW M6 ( 125537 3087 ) ( 129037 * )
      NEW M1 TAPER ( 125037 3087 ) VIA12
      NEW M2 TAPER ( 125037 3087 ) VIA23
      NEW M3 TAPER ( 125037 3087 ) VIA34
      NEW M4 TAPER ( 125037 3087 ) VIA45
      NEW M5 TAPER ( 125037 3087 ) VIA56
      NEW M5 TAPER ( 129037 3087 ) VIA56
      NEW M4 TAPER ( 129037 3087 ) VIA45
      NEW M3 TAPER ( 129037 3087 ) VIA34
      NEW M2 TAPER ( 129037 3087 ) VIA23
      NEW M1 TAPER ( 129037 3087 ) VIA12 ;
    - clk_root_net ( clk_spine A ) ( clk_root Y ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 TAPER ( 125400 3087 ) ( 125000 * )
      NEW M7 TAPER ( 125000 3087 ) ( * 48000 )
      NEW M6 TAPER ( 125000 3087 ) VIA67
      NEW M6 TAPER ( 125000 48000 ) VIA67
      NEW M1 TAPER ( 125400 3087 ) VIA12
      NEW M2 TAPER ( 125400 3087 ) VIA23
      NEW M3 TAPER ( 125400 3087 ) VIA34
      NEW M4 TAPER ( 125400 3087 ) VIA45
      NEW M5 TAPER ( 125400 3087 ) VIA56
      NEW M5 TAPER ( 125000 48000 ) VIA56
      NEW M4 TAPER ( 125000 48000 ) VIA45
      NEW M3 TAPER ( 125000 48000 ) VIA34
      NEW M2 TAPER ( 125000 48000 ) VIA23
      NEW M1 TAPER ( 125000 48000 ) VIA12 ;
    - clk_spine_net ( clk_rib_north A ) ( clk_spine Y ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED M6 TAPER ( 125600 48000 ) ( 140000 * )
      NEW M7 TAPER ( 140000 48000 ) ( * 84000 )
      NEW M6 TAPER ( 140000 84000 ) ( 125000 * )
      NEW M6 TAPER ( 140000 48000 ) VIA67
      NEW M6 TAPER ( 140000 84000 ) VIA67
      NEW M1 TAPER ( 125600 48000 ) VIA12
      NEW M2 TAPER ( 125600 48000 ) VIA23
      NEW M3 TAPER ( 125600 48000 ) VIA34
      NEW M4 TAPER ( 125600 48000 ) VIA45
      NEW M5 TAPER ( 125600 48000 ) VIA56
      NEW M5 TAPER ( 125000 84000 ) VIA56
      NEW M4 TAPER ( 125000 84000 ) VIA45
      NEW M3 TAPER ( 125000 84000 ) VIA34
      NEW M2 TAPER ( 125000 84000 ) VIA23
      NEW M1 TAPER ( 125000 84000 ) VIA12 ;
END NETS
END DESIGN
