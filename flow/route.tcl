# Routing

source [file join [file dirname [info script]] kit.tcl]

# Load the clock tree stage, with the constraints' messages in a file of their own
set clock_tree_built 1
read_kit_libraries
read_db $results/5_cts.odb
tee -file $results/6_route_sdc.log {read_timing_setup}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep vias off the SRAM pins
# Their M4 supply stripes end 24 nm from the signal pins, so a via dropped onto a pin from an M5
# track breaks the spacing to them. An M5 blockage one track wider than each pin column leaves the
# pins to M4 wires.
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.048 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] > 0} {
    odb::dbObstruction_create $block $m5 [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [tcl::mathfunc::min {*}$ys] \
      [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [tcl::mathfunc::max {*}$ys]
  }
}

# Route globally on M2 to M7, with the capacity given in kit.tcl
set_global_routing_setup
set congestion_report $results/6_route_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
write_db $results/6_1_global.odb

# Stop on overflow, which the congestion report lists by gcell edge
# Up to two edges, each one track over, are left to the detailed router, whose markers stop the
# stage below. One such edge was left in a layout whose final congestion table read no overflow on
# any layer, and 100 rounds in place of 50 did not remove it.
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set text [read $channel]
  close $channel
  set edges [regexp -all {violation type} $text]
  set over 0
  foreach {all tracks} [regexp -all -inline {congestion:(\d+)} $text] {
    set over [expr {max($over, $tracks)}]
  }
  if {$edges > 2 || $over > 1} {
    error "global route left $edges gcell edges over capacity, listed in $congestion_report"
  }
  if {$edges > 0} {
    puts "route: $edges gcell edges left over capacity by at most one track, for the detailed router"
  }
}

# Repair antennas on the global routes
repair_antennas
check_antennas -report_file $results/6_1_global_antenna.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Route in detail
# A call can stop with a few knots left in one spot. A further call starts from the wires that
# are there and reroutes only around the markers, so up to two more are made before giving up.
proc count_route_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  return $markers
}

detailed_route -output_drc $results/6_route_drc.rpt -verbose 1
for {set call 2} {$call <= 3 && [count_route_markers $results/6_route_drc.rpt] > 0} {incr call} {
  puts "route: [count_route_markers $results/6_route_drc.rpt] router markers left, detailed route call $call"
  detailed_route -output_drc $results/6_route_drc.rpt -verbose 1
}
puts "route: [count_route_markers $results/6_route_drc.rpt] router markers after detailed routing"

# Fill the rows
# Plain fillers go in after routing. Decap cells are left out, since cells added after routing can
# break the spacing to the wires.
set fill_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $fill_masters
global_connect

save_stage 6_route

# Check antennas and placement
set antennas [check_antennas -report_file $results/6_route_antenna.rpt]
set placement "legal"
if {[catch {check_placement -verbose -report_file_name $results/6_route_placement.rpt} message]} {
  set placement "faults in 6_route_placement.rpt, $message"
}

set report [open $results/6_route_layout.rpt w]
puts $report "antenna violations: $antennas"
puts $report "placement: $placement"

# List nets with two or more pins and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts $report "unrouted nets: [llength $unrouted]"
foreach name $unrouted {
  puts $report "  $name"
}

# List supply pins on no supply net
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "unconnected supply pins: [llength $loose]"
foreach name $loose {
  puts $report "  $name"
}

# Check each supply net from its pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $results/6_route_grid_$net.rpt} message]} {
    puts $report "power grid $net: broken, $message"
  } else {
    puts $report "power grid $net: connected"
  }
}

# Check macros against the die, the manufacturing grid and each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name: status [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend illegal "$name: orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "$name: outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend illegal "$name: origin ($x $y) off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$other getName] $name] > 0
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name: overlaps [$other getName]"
    }
  }
}
puts $report "macros: [llength $macros], illegal: [llength $illegal]"
foreach line $illegal {
  puts $report "  $line"
}
close $report

# Time the routed design at the slow corner
# Extraction refuses a layout with opens. The constraints are still checked then, and the stage
# fails at its end.
define_process_corner -ext_model_index 0 X
set report $results/6_route_timing.rpt
set extracted [expr {![catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]}]
if {$extracted} {
  write_spef $results/6_route.spef
  read_spef $results/6_route.spef

  # Read the constraints again, since the port budgets' reference pins follow the wires
  read_sdc $::env(FLOW_SDC)
  tee -file $report -quiet {report_worst_slack -max}
  tee -file $report -append -quiet {report_tns -max}
  tee -file $report -append -quiet {report_worst_slack -min}
  tee -file $report -append -quiet {report_tns -min}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end}
  tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end}
  tee -file $report -append -quiet {report_checks -path_delay max -group_path_count 2 -sort_by_slack -fields {slew capacitance fanout}}
  puts [format "route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.0f um2" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[rsz::design_area] * 1e12}]]
} else {
  set channel [open $report w]
  puts $channel "extraction failed: $message"
  close $channel
}
report_design_area

# Check the constraints
# An endpoint that only false paths leave untimed counts as constrained: the exceptions from its
# startpoints are taken back, and only the endpoints that no clock reaches then are listed. An input
# that drives nothing is listed apart, since the structure check of sign-off judges it.
proc unconstrained_endpoints {} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints}
  set names {}
  set listed 0
  foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoints?\.} $line]} {
      set listed 1
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    } else {
      set listed 0
    }
  }
  return $names
}

set report $results/6_route_constraints.rpt
tee -file $report -quiet {check_setup -verbose}
foreach name [unconstrained_endpoints] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    foreach start [get_fanin -to $pin -startpoints_only] {
      unset_path_exceptions -setup -from $start
    }
  }
}
set endpoints {}
set unread {}
foreach name [unconstrained_endpoints] {
  set port [get_ports -quiet $name]
  if {[llength $port] > 0 && [get_property $port direction] eq "input"} {
    lappend unread $name
  } else {
    lappend endpoints $name
  }
}
set channel [open $report a]
puts $channel "unconstrained endpoints without false paths: [llength $endpoints]"
foreach name $endpoints {
  puts $channel "  $name"
}
puts $channel "inputs that drive nothing: [llength $unread]"
foreach name $unread {
  puts $channel "  $name"
}
close $channel

if {!$extracted} {
  error "extraction failed, so the routed design is not timed: $message"
}
