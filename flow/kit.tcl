# Kit and stage loading

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
set results $::env(FLOW_RESULTS)

proc read_kit_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::sram_masters {
    read_lef $::platform/lef/$master.lef
  }
}

proc read_timing_setup {} {
  read_sdc $::env(FLOW_SDC)
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc load_stage {name} {
  read_kit_libraries
  read_db $::results/$name.odb
  read_timing_setup
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
