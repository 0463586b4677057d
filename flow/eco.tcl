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
set cells_before [llength [$block getInsts]]

# Repair hold on the extracted wires
# Setup misses come from logic depth and go back to the RTL, so the round leaves setup alone.
# Each end that meets hold is left as it is, so a clean design comes through unchanged.
if {$hold_before < 0} {
  repair_timing -hold -hold_missed_only -skip_cell_moves
}

# Legalize new and resized cells
detailed_placement
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Route the touched nets
# The repair takes the wires off the nets that it changes, and routing goes on from the rest.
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
