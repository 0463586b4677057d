# Standard-cell power of one workload window

# typical libraries and the saved stage
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)

# List the instances, so that the netlist of the run can be compared with the database
set listing [open $::env(POWER_INSTANCES) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $listing "[$inst getName] [[$inst getMaster] getName]"
}
close $listing
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Take extracted parasitics where a routed stage has them, else estimate from placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# activity of the window from the dump
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_activity_annotation
report_power -format json -digits 6 > $::env(POWER_REPORT)
