# Hand-off views

source [file join [file dirname [info script]] kit.tcl]
set clock_tree_built 1
set views $::env(FLOW_VIEWS)
set part $::env(FLOW_VIEW)
set design kasese_tsc
file mkdir $views

switch $part {
  physical {
    # Write the abstract and the netlist without fillers
    read_kit_libraries
    read_db $results/7_eco.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend fillers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fillers $views/$design.v
  }
  func - shift {
    # Write the mode's constraints as plain SDC
    read_kit_libraries
    read_db $results/7_eco.odb
    read_sdc [file join [file dirname $::env(FLOW_SDC)] $part.sdc]
    write_sdc $views/${design}_$part.sdc
  }
  slow - fast {
    # Load this corner's libraries alone
    # With several corners loaded, a fast view takes the slow clock-to-output and hides hold at the top.
    set libraries $slow_libs
    if {$part eq "fast"} {
      set libraries [string map {_SS_ _FF_} $slow_libs]
    }
    foreach lib $libraries {
      read_liberty $lib
    }
    read_db $results/7_eco.odb

    # Drop the input driving cells, which the model would count into every arc from a port
    set channel [open $::env(FLOW_SDC)]
    set lines {}
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend lines $line
      }
    }
    close $channel
    set sdc $results/views_func_undriven.sdc
    set channel [open $sdc w]
    puts $channel [join $lines "\n"]
    close $channel
    read_sdc $sdc

    # Time on the ECO stage's extraction and write the model
    read_spef $results/7_eco.spef
    set corner [dict get {slow ss fast ff} $part]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
  default {
    error "unknown view part $part"
  }
}
puts "views: $part written to $views"
