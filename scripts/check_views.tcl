# Hand-off view checks

source [file join [file dirname [info script]] .. flow settings.tcl]
set views $::env(CHECK_VIEWS)
set part $::env(CHECK_PART)
set design kasese_tsc
set work $views/work
set failures 0

proc fail {message} {
  global failures
  puts "check_views: FAIL $message"
  incr failures
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  return $lines
}

proc read_record {file} {
  set record {}
  foreach line [read_lines $file] {
    dict set record [lindex $line 0] [lrange $line 1 end]
  }
  return $record
}

# Run a command and return the warnings and errors it printed
proc messages_of {name command} {
  global work
  set file $work/check_${name}_messages.txt
  tee -file $file -quiet [list uplevel #0 $command]
  set found {}
  foreach line [read_lines $file] {
    if {[regexp {WARNING|ERROR} $line]} {
      lappend found $line
    }
  }
  return $found
}

# Ports of the netlist, as {direction range name}
proc netlist_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {[llength $ports] > 0 && ![regexp {^\s*$} $line]} {
      break
    }
  }
  close $channel
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {$range eq ""} {
      lappend bits $name
    } else {
      scan $range {[%d:%d]} high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}

# Probe ports, one control and one data bit of each interface
# The model holds the block's derate in its setup and hold values and leaves its delay arcs to the
# chip's derate, so the flat design and the model are both timed with the SDC's design derates.
set probe_ports {mc_fill_valid {mc_fill_data[7]} mc_req_valid mc_done_valid desc_valid {desc_data[64]} desc_ready
  core0_req_valid core0_rsp_valid {core2_fill_data[100]} core3_fill_valid l2w_ready l2w_valid {l2w_data[200]}
  ahb_hsel {ahb_hwdata[3]} ahb_hreadyout {ahb_hrdata[0]}}

# With CHECK_PORTS=all every signal port but the clocks, resets and scan ports is probed, into files
# of their own, and a port without a timing path on one side is written as such
set all_ports [expr {[info exists ::env(CHECK_PORTS)] && $::env(CHECK_PORTS) eq "all"}]
set probe_prefix [expr {$all_ports ? "check_all" : "check"}]

proc apply_probe_constraints {sdc} {
  global probe_ports all_ports
  if {$all_ports} {
    set probe_ports {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {![regexp {^(clk|hclk|rst_n|hresetn|scan_.*)$} [regsub {\[\d+\]$} $name {}]]} {
        lappend probe_ports $name
      }
    }
  }
  set clock_of {}
  foreach line [read_lines $sdc] {
    if {[regexp {^(create_clock|set_case_analysis) } $line]
        || [regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
      uplevel #0 $line
    }
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line \
           -> direction clock port]} {
      dict set clock_of $port $clock
    }
  }
  set_propagated_clock [all_clocks]
  foreach port $probe_ports {
    if {![dict exists $clock_of $port]} {
      error "$port has no clock in $sdc"
    }
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0 -clock [dict get $clock_of $port] $object
    } else {
      set_output_delay 0 -clock [dict get $clock_of $port] $object
      set_load 3 $object
    }
  }
}

proc write_probe_slacks {file} {
  global probe_ports all_ports
  set channel [open $file w]
  foreach port $probe_ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set paths [find_timing_paths -from $object -path_delay $side]
      } else {
        set paths [find_timing_paths -to $object -path_delay $side]
      }
      if {[llength $paths] == 0 && $all_ports} {
        puts $channel "$port $direction $side none"
        continue
      }
      if {[llength $paths] == 0} {
        error "no $side path at $port"
      }
      puts $channel [format "%s %s %s %.3f" $port $direction $side [get_property [lindex $paths 0] slack]]
    }
  }
  close $channel
}

switch $part {
  physical {
    # Link the netlist from the kit's views
    foreach lib $slow_libs {
      read_liberty $lib
    }
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach master $sram_masters {
      read_lef $platform/lef/$master.lef
    }
    set record [read_record $work/physical.txt]
    set messages [messages_of link [list read_verilog $views/$design.v]]
    lappend messages {*}[messages_of link [list link_design $design]]
    foreach message $messages {
      fail "netlist: $message"
    }
    set block [ord::get_db_block]
    set instances [llength [$block getInsts]]
    if {$instances != [dict get $record instances]} {
      fail "netlist: $instances instances, the routed database has [dict get $record instances] besides fill and taps"
    }
    set bits [port_bits [netlist_ports $views/$design.v]]
    puts "check_views: netlist links with $instances instances and [llength $bits] port bits"

    # Read the abstract back as a library cell
    foreach message [messages_of lef [list read_lef -library $views/$design.lef]] {
      fail "LEF: $message"
    }
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "LEF: no macro $design"
    } else {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set size [format "%.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
      if {$size ne [dict get $record die]} {
        fail "LEF: outline $size against the die [dict get $record die]"
      }

      # Compare its pins with the netlist's ports
      set signal_pins {}
      set supply_layers {}
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
            }
          }
        } else {
          lappend signal_pins [$mterm getName]
        }
      }
      set missing {}
      foreach bit $bits {
        if {$bit ni $signal_pins} {
          lappend missing $bit
        }
      }
      set extra {}
      foreach pin $signal_pins {
        if {$pin ni $bits} {
          lappend extra $pin
        }
      }
      if {[llength $missing] > 0 || [llength $extra] > 0} {
        fail "LEF: pins missing [lrange $missing 0 9], pins not in the netlist [lrange $extra 0 9]"
      }
      foreach supply {VDD VSS} {
        if {![dict exists $supply_layers $supply]} {
          fail "LEF: no supply pin $supply"
        } elseif {[dict keys [dict get $supply_layers $supply]] ne "M9"} {
          fail "LEF: $supply has shapes on [dict keys [dict get $supply_layers $supply]], not on M9 alone"
        }
      }
      puts "check_views: LEF outline $size um, [llength $signal_pins] signal pins, supplies on\
        [lsort -unique [concat {*}[lmap {name layers} $supply_layers {dict keys $layers}]]]"
    }
  }
  flat {
    # Time the netlist with its extraction at one corner
    set corner $::env(CHECK_CORNER)
    foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
      read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef

    # Every driver that has loads must have parasitics
    set file $work/check_flat_${corner}_annotation.txt
    tee -file $file -quiet {report_parasitic_annotation -report_unannotated}
    set bare 0
    foreach line [read_lines $file] {
      set pin [get_pins -quiet [string trim $line]]
      if {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
                                             -filter "direction == input"]] > 0} {
        incr bare
      }
    }
    if {$bare > 0} {
      fail "SPEF: $bare drivers with loads have no parasitics"
    } else {
      puts "check_views: SPEF annotates every driver that has loads at $corner"
    }

    apply_probe_constraints $views/${design}_func.sdc
    write_probe_slacks $work/${probe_prefix}_flat_$corner.txt
  }
  model {
    # Put the model into a top that passes every port through, and time the same probes
    set corner $::env(CHECK_CORNER)
    set model $views/${design}_[dict get {slow ss fast ff} $corner].lib
    set ports [netlist_ports $views/$design.v]
    set names [lmap port $ports {lindex $port 2}]
    set channel [open $work/check_top.v w]
    puts $channel "module ${design}_top ([join $names {, }]);"
    foreach port $ports {
      puts $channel "  [lindex $port 0] [lindex $port 1] [lindex $port 2];"
    }
    puts $channel "  $design u_block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel

    set messages [messages_of model_$corner [list read_liberty $model]]
    lappend messages {*}[messages_of model_$corner [list read_verilog $work/check_top.v]]
    lappend messages {*}[messages_of model_$corner [list link_design ${design}_top]]

    # Pass over the note that the top links without LEF, which only times it
    foreach message $messages {
      if {![string match {*LPN-0068*} $message]} {
        fail "Liberty $model: $message"
      }
    }
    apply_probe_constraints $views/${design}_func.sdc
    write_probe_slacks $work/${probe_prefix}_model_$corner.txt
  }
  sdc {
    # Read the written constraints back on the netlist at both corners
    set mode $::env(CHECK_MODE)
    set sdc $::env(CHECK_SDC)
    define_corners slow fast
    foreach lib $slow_libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
    read_verilog $views/$design.v
    link_design $design
    foreach corner {slow fast} {
      read_spef -corner $corner $views/$design.spef
    }
    foreach message [messages_of sdc_$mode [list read_sdc $sdc]] {
      fail "SDC $sdc: $message"
    }

    # Compare the slack with that of the source constraints
    foreach line [read_lines $work/${mode}_slack.txt] {
      lassign $line corner - setup - hold
      set read_setup [worst_slack -max -scene $corner]
      set read_hold [worst_slack -min -scene $corner]
      if {abs($read_setup - $setup) > 0.01 || abs($read_hold - $hold) > 0.01} {
        fail [format "SDC %s: %s setup %.3f hold %.3f ps, against %.3f and %.3f from the source" \
          $sdc $corner $read_setup $read_hold $setup $hold]
      } else {
        puts [format "check_views: %s mode, %s corner, setup %.2f ps, hold %.2f ps as from the source" \
          $mode $corner $read_setup $read_hold]
      }
    }
  }
  default {
    error "unknown check part $part"
  }
}

if {$failures > 0} {
  puts "check_views: $part failed"
  exit 1
}
puts "check_views: $part passed"
