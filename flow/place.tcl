# Placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 3_pdn

# Place globally for timing
global_placement -timing_driven
write_db $results/4_1_global.odb

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells and the metal revision's tie pairs, after the chains so that they stay off them
source [file join [file dirname [info script]] spares.tcl]

# Buffer every port that switches
buffer_ports -inputs -outputs

# Buffer the inputs that case analysis holds, which buffer_ports leaves out
foreach name {scan_en scan_mode} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name -buffer_name ${name}_port -net_name ${name}_port
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design
global_connect

# Legalize
detailed_placement

# Each metal revision bit's tie-high cell abuts its tie-low cell, to the east, in the same row and
# orientation, clear of the fixed cells (taps); the pair is fixed there and the rest legalized again
set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
proc clear_of_fixed {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 0
    }
  }
  return 1
}
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findInst [lindex $revision_cells [expr {2 * $bit}]]]
  set low [$block findInst [lindex $revision_cells [expr {2 * $bit + 1}]]]
  lassign [$low getLocation] x y
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  set height [[$low getMaster] getHeight]
  for {set step 0} {![clear_of_fixed $fixed_boxes $x $y [expr {$x + $width}] [expr {$y + $height}]]} {incr step} {
    if {$step > 1000} {
      error "place: no room beside the tie cell of metal revision bit $bit"
    }
    incr x $site_dbu
  }
  $high setOrient [$low getOrient]
  $low setLocation $x $y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $low setPlacementStatus FIRM
  $high setPlacementStatus FIRM
}
detailed_placement

# Fix the spare cells where they were legalized
foreach name $spare_cells {
  [$block findInst $name] setPlacementStatus FIRM
}
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findInst [lindex $revision_cells [expr {2 * $bit}]]]
  set low [$block findInst [lindex $revision_cells [expr {2 * $bit + 1}]]]
  set gap [expr {(abs([[$high getBBox] xMin] - [[$low getBBox] xMax]) + abs([[$high getBBox] yMin] - [[$low getBBox] yMin])) / double($dbu)}]
  puts [format "spares: metal revision bit %d, tie pair at %.3f %.3f um, %.3f um apart" $bit \
    [expr {[[$low getBBox] xMin] / double($dbu)}] [expr {[[$low getBBox] yMin] / double($dbu)}] $gap]
  if {$gap > 0} {
    error "place: the tie pair of metal revision bit $bit does not abut"
  }
}
check_placement -verbose
save_stage 4_place

# Report timing at the slow corner
estimate_parasitics -placement
set report $results/4_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns
report_wns
report_worst_slack -min
report_design_area
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.0f um2" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[rsz::design_area] * 1e12}]]
