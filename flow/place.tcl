# Placement

source [file join [file dirname [info script]] kit.tcl]
load_stage 3_pdn

# Place globally for timing
global_placement -timing_driven
write_db $results/4_1_global.odb

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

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
