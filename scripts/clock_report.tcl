# Clock report, one corner

source [file join [file dirname [info script]] .. flow settings.tcl]
set corner $::env(CLOCK_REPORT_CORNER)
set_thread_count 4

# Read the layout and the corner's libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform/lef/$master.lef
}
set libs [dict get [dict create slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_def $::env(CLOCK_REPORT_DEF)
set block [ord::get_db_block]

# Time the tree with the functional constraints
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
source $platform/setRC.tcl
if {$::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts "clock_report: parasitics $::env(CLOCK_REPORT_SPEF)"
  # Allow constant and unloaded nets without parasitics, but no clock net
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 1} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {[llength $pin] == 0 || [sta::is_clock [lindex $pin 0]]} {
      puts "clock_report: unannotated clock net of $name"
    }
  }
  puts "clock_report: unannotated drivers $unannotated"
} else {
  set_wire_rc -clock -resistance $clock_wire_rc(resistance) -capacitance $clock_wire_rc(capacitance)
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}

# Leave the uncertainty out of the skew, and the gates' enables out of the register pairs
# An enable is timed against the gate's own clock pin, which comes well ahead of the registers by
# design, so the cell that drives each enable is cut from timing here. The gates' arrival is reported
# on its own below.
set_clock_uncertainty 0 [all_clocks]
set gates [lsort [lmap cell [get_cells u_gate_*.u_icg] {get_full_name $cell}]]
foreach gate $gates {
  set net [get_nets -of_objects [get_pins $gate/ENA]]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $drivers] != 1 || [llength $loads] != 1} {
    error "the enable of $gate has [llength $drivers] drivers and [llength $loads] loads, not one each"
  }
  set_disable_timing [get_cells -of_objects $drivers]
}
puts "clock_report: gates [llength $gates]"

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

proc is_repeater {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

# Take a clock gate that synthesis inferred below the regional gates as part of the tree
proc is_fine_gate {inst} {
  return [expr {[regexp {^ICG} [[$inst getMaster] getName]] && ![regexp {^(u_gate_|spare_)} [$inst getName]]}]
}

# Walk a clock net down through buffers, inverters and fine gates to its sinks
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [loads_of $current] {
      if {[is_fine_gate [$iterm getInst]]} {
        puts "clock_report: fine gate [[$iterm getInst] getName]/CLK"
        lappend nets [output_net [$iterm getInst]]
      } elseif {[is_repeater [$iterm getInst]]} {
        lappend nets [output_net [$iterm getInst]]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc only_load {port} {
  set loads [loads_of [[[ord::get_db_block] findBTerm $port] getNet]]
  if {[llength $loads] != 1} {
    error "$port drives [llength $loads] pins, not its scan clock mux alone"
  }
  return [[lindex $loads 0] getInst]
}

# Print each sink's region and its rising edge's early and late arrival
proc report_sinks {region sinks} {
  set registers 0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set ::walked([get_full_name [get_cells -of_objects $pin]]) 1
    set kind register
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set kind sram
    } else {
      incr registers
    }
    puts [format "clock_report: sink %s %s %s %.3f %.3f %.3f" $region $kind [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
  return $registers
}

# Sort the clk sinks into the gates' regions and the ungated one
set gated 0
set gate_insts {}
foreach gate $gates {
  set inst [$block findInst $gate]
  lappend gate_insts $inst
  set name [string map {u_gate_ "" .u_icg ""} $gate]
  incr gated [report_sinks $name [sinks_below [output_net $inst]]]
  set pin [get_pins $gate/CLK]
  puts [format "clock_report: tap %s %.3f %.3f" $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
set ungated_sinks {}
foreach iterm [sinks_below [output_net [only_load clk]]] {
  if {[lsearch -exact $gate_insts [$iterm getInst]] < 0} {
    lappend ungated_sinks $iterm
  }
}
set ungated [report_sinks ungated $ungated_sinks]
report_sinks hclk [sinks_below [output_net [only_load hclk]]]

# Check that the walk found every clk register
set counted 0
foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
  if {![[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
    incr counted
    if {![info exists walked([get_full_name $cell])]} {
      puts "clock_report: unwalked [get_full_name $cell]"
    }
  }
}
puts "clock_report: registers clk $counted walked [expr {$gated + $ungated}] gated $gated"

# Trace every register pair of the skew search, with its latencies and common path credit
# The skew search takes the credit off a hold skew instead of adding it (a register that feeds
# itself reads -2 x CRPR), so the pairs are printed and their skew is worked out again from the
# parts. The search runs on one thread, so that its lines do not interleave.
if {$::env(CLOCK_REPORT_PAIRS)} {
  set_thread_count 1
  sta::set_debug clk_skew 2
  puts "clock_report: pairs begin"
  report_clock_skew -setup -digits 3
  sta::set_debug clk_skew 0
  puts "clock_report: pairs end"
}
puts "clock_report: done"
