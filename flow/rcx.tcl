# Sign-off extraction

source [file join [file dirname [info script]] settings.tcl]

# Read the layout as DEF, since OpenROAD cannot read the router's database
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
read_def $::env(RCX_DEF)

# Give the cut layers the platform's via resistance in ohms, since the technology LEF gives none
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
