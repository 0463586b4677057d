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

# Start every named group empty, so that a group without cells is still written
# Each group holds internal, switching and leakage power, the cell count, and the count, internal
# and switching power of its sequential cells. Each Vt holds leakage and the cell count.
set groups [dict create]
foreach group {"clock trunk" "regional gates" "fine clock gates" "pads" "branch buffers" "leaf buffers" "SRAMs"
               "spare cells" "other logic"} {
  dict set groups $group {0.0 0.0 0.0 0 0 0.0 0.0}
}
set vts [dict create R {0.0 0} L {0.0 0} SL {0.0 0}]

# Split the power of each instance by group, kind and Vt
# Every ICG outside the regional gates and the spare cells counts as a fine clock gate, whatever
# synthesis named it. The spare cells, tied low, form a group of their own.
set sequential {^(DFF|SDF|DHL|DLL|ASYNC_DFF)}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  } elseif {[regexp {^(fakeram|fakeregfile)} $master]} {
    set group "SRAMs"
  } elseif {[regexp {^spare_r[0-9]+c[0-9]+_} $name]} {
    set group "spare cells"
  } elseif {[regexp {^u_gate_} $name]} {
    set group "regional gates"
  } elseif {[regexp {^ICG} $master]} {
    set group "fine clock gates"
  } elseif {[regexp {^(clk_root|clk_spine|clk_rib_|clk_scan|u_scan_mux_)} $name]} {
    set group "clock trunk"
  } elseif {[regexp {^clk_pad_} $name]} {
    set group "pads"
  } elseif {[regexp {^(clkbuf_|clkload)} $name]} {
    set group "leaf buffers"
  } elseif {[regexp {^clk_} $name]} {
    set group "branch buffers"
  } elseif {[regexp $sequential $master]} {
    regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {} unit
    regsub {^u_reset_sync.*} $unit {reset synchronizers} unit
    set group "flops $unit"
  } else {
    set group "other logic"
  }
  lassign [sta::instance_power $inst] internal switching leakage total
  if {![dict exists $groups $group]} {
    dict set groups $group {0.0 0.0 0.0 0 0 0.0 0.0}
  }
  lassign [dict get $groups $group] sum_internal sum_switching sum_leakage count seq_count seq_internal seq_switching
  if {[regexp $sequential $master]} {
    incr seq_count
    set seq_internal [expr {$seq_internal + $internal}]
    set seq_switching [expr {$seq_switching + $switching}]
  }
  dict set groups $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                            [expr {$sum_leakage + $leakage}] [expr {$count + 1}] $seq_count $seq_internal $seq_switching]
  if {$group eq "SRAMs"} {
    continue
  }

  # Take the Vt from the master's suffix, and keep an unknown one for the check to refuse
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt]} {
    set vt "none"
  }
  if {![dict exists $vts $vt]} {
    dict set vts $vt {0.0 0}
  }
  lassign [dict get $vts $vt] vt_leakage vt_count
  dict set vts $vt [list [expr {$vt_leakage + $leakage}] [expr {$vt_count + 1}]]
}

# Write one line a group and one a Vt, in W
set out [open $::env(POWER_BREAKDOWN) w]
dict for {group figures} $groups {
  puts $out "group [join $figures] $group"
}
dict for {vt figures} $vts {
  puts $out "vt [join $figures] $vt"
}
close $out
