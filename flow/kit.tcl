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

# Global routing layers and capacity, for the routing stage and the clock tree's balancing
# The SRAMs block M1 to M4, so over them M6 is the only horizontal layer, and the grid's M5 to M8
# via stacks stand in its tracks. M6 keeps all of its capacity and M4 nearly all, because with a
# quarter off every layer the east-west traffic across the lifetime SRAMs and beside the fill buffer
# overflowed M6 by over 100 tracks. Detailed routing still closes there.
proc set_global_routing_setup {} {
  set_routing_layers -signal $::signal_layers
  set_global_routing_layer_adjustment $::signal_layers 0.25
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M6 0
}
