# Hand-off views

source [file join [file dirname [info script]] kit.tcl]
set clock_tree_built 1
set views $::env(FLOW_VIEWS)
set part $::env(FLOW_VIEW)
set design kasese_tsc
set work $views/work
file mkdir $views $work

switch $part {
  physical {
    read_kit_libraries
    read_db $results/7_eco.odb
    set block [ord::get_db_block]

    # Write the abstract
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Write the netlist without fill, decap and tap cells, which hold no logic
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_only [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_only $views/$design.v

    # Note what the check compares against
    set kept 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $physical_only} {
        incr kept
      }
    }
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $work/physical.txt w]
    puts $channel "instances $kept"
    puts $channel "ports [llength [$block getBTerms]]"
    puts $channel [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    close $channel
    puts "views: $kept instances in the netlist, [llength [$block getBTerms]] ports"
  }
  func - shift {
    # Load both corners, as sign-off does
    # The port budgets name the register nearest the mean clock arrival at every corner, so the
    # written reference pin is the one that sign-off picks.
    define_corners slow fast
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
    read_db $results/7_eco.odb

    # Read the mode's constraints on the extracted wires
    # The reference pins follow the wires, so the constraints are read again once they are in.
    set sdc [file join [file dirname $::env(FLOW_SDC)] $part.sdc]
    read_sdc $sdc
    foreach corner {slow fast} {
      read_spef -corner $corner $results/7_eco.spef
    }
    read_sdc $sdc

    # Write them as plain SDC
    write_sdc $work/${design}_$part.sdc

    # Drop the library name from the input drivers
    # The writer names the slow library, which a session at the fast corner alone does not hold.
    set channel [open $work/${design}_$part.sdc]
    set text [read $channel]
    close $channel
    regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
    set channel [open $views/${design}_$part.sdc w]
    puts -nonewline $channel $text
    close $channel

    # Note the slack that the constraints give, for the read-back check
    set channel [open $work/${part}_slack.txt w]
    foreach corner {slow fast} {
      puts $channel [format "%s setup %.3f hold %.3f" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    close $channel
  }
  slow - fast {
    # Load this corner's libraries alone
    # With both corners in one session the fast model takes the slow clock-to-output, which hides
    # hold misses at the chip.
    set corner [dict get {slow ss fast ff} $part]
    foreach lib [dict get [list slow $slow_libs fast $fast_libs] $part] {
      read_liberty $lib
    }
    read_db $results/7_eco.odb

    # Drop the input drivers, which the model would count into every arc from a port
    set channel [open $::env(FLOW_SDC)]
    set lines {}
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        lappend lines $line
      }
    }
    close $channel
    set sdc $work/func_undriven.sdc
    set channel [open $sdc w]
    puts $channel [join $lines "\n"]
    close $channel

    # Time on the ECO stage's extraction
    read_sdc $sdc
    read_spef $results/7_eco.spef
    read_sdc $sdc

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  }
  default {
    error "unknown view part $part"
  }
}
puts "views: $part written to $views"
