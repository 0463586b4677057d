# Routed ECO

source [file join [file dirname [info script]] kit.tcl]
set clock_tree_built 1
load_stage 6_route

set block [ord::get_db_block]

# Time the routed design on its extracted wires
read_spef $results/6_route.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Note each cell's master and place
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair hold on the extracted wires
# Setup misses come from logic depth and go back to the RTL, so the round leaves setup alone, and a
# design that meets hold comes through unchanged.
if {$hold_before < 0} {
  repair_timing -hold
}

# Legalize new and resized cells
detailed_placement

# Take the wires off the nets of every added, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)]
      && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells added, resized or moved, [dict size $nets] nets to route again"

# Route the touched nets
global_route -end_incremental
set drc_report $results/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Route the nets left with violations once more from scratch
# Nets next to new cells can keep a pin without access, so their old wires go too.
set channel [open $drc_report]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
if {[llength $names] > 0} {
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: routing [llength $names] nets again"
  detailed_route -output_drc $drc_report -verbose 1
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
save_stage 7_eco

# Time the result
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/7_eco.spef
read_spef $results/7_eco.spef
set report $results/7_eco_timing.rpt
tee -file $report -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_tns -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_tns -min}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end}
puts [format "eco: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.0f um2" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[rsz::design_area] * 1e12}]]
