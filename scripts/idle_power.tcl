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

# Split the window's power by group, when asked
if {[info exists ::env(POWER_GROUPS)] && $::env(POWER_GROUPS) ne ""} {
  set groups [dict create]
  set sequential {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      continue
    } elseif {[regexp {^(fakeram|fakeregfile)} $master]} {
      set group "SRAMs"
    } elseif {[regexp {^(clk_root|clk_spine|clk_rib_|clk_scan|u_scan_mux_)} $name]} {
      set group "clock trunk"
    } elseif {[regexp {^u_gate_} $name]} {
      set group "regional gates"
    } elseif {[regexp {^(clkbuf_|clkload|clk_)} $name]} {
      set group "clock leaf buffers and pads"
    } elseif {[regexp $sequential $master]} {
      regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} unit
      regsub {^u_reset_sync.*} $unit {reset synchronizers} unit
      set group "flops $unit"
    } else {
      set group "other logic"
    }
    lassign [sta::instance_power $inst] internal switching leakage total
    if {![dict exists $groups $group]} {
      dict set groups $group {0.0 0.0 0}
    }
    lassign [dict get $groups $group] sum leak count
    dict set groups $group [list [expr {$sum + $total}] [expr {$leak + $leakage}] [expr {$count + 1}]]
  }
  set out [open $::env(POWER_GROUPS) w]
  dict for {group figures} $groups {
    puts $out "[lindex $figures 0] [lindex $figures 1] [lindex $figures 2] $group"
  }
  close $out
}
