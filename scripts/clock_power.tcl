# Clock network power of one workload window, by region and by kind of clock cell
# Run by scripts/clock_power.py with the environment of scripts/idle_power.tcl and CLOCK_POWER_OUT.

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $::env(POWER_BEGIN) -end_time $::env(POWER_END) $::env(POWER_VCD)
report_activity_annotation
report_power -format json -digits 6 > $::env(CLOCK_POWER_OUT).json

set block [ord::get_db_block]

# A clock cell passes the clock on: buffers, inverters, delay cells and clock gates
proc is_clock_cell {inst} {
  return [regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Kind of a clock cell, by the names that the flow gives them
proc kind_of {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_gate_} $name]} {
    return "regional gate"
  } elseif {[regexp {^ICG} $master]} {
    return "fine gates"
  } elseif {[regexp {^clk_pad_} $name]} {
    return "pads"
  } elseif {[regexp {^(clkbuf_|clkload)} $name]} {
    return "leaf buffers"
  } elseif {[regexp {^clk_} $name]} {
    return "branch buffers"
  }
  return "other clock cells"
}

# Walk each region's tree from its root net down to the sinks
# A region's root is its regional gate's output, the ungated tap's output or the hclk port.
set roots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_gate_(.*)\.u_icg$} [$inst getName]]} {
    set region [regsub {^u_gate_(.*)\.u_icg$} [$inst getName] {\1}]
    lappend roots $region $inst [output_net $inst]
  }
}
set ungated [$block findInst clk_ungated]
if {$ungated eq "NULL"} {
  error "clock_power: no instance clk_ungated"
}
lappend roots ungated $ungated [output_net $ungated]
set hclk [$block findInst u_scan_mux_hclk.u_mux]
if {$hclk eq "NULL"} {
  error "clock_power: no instance u_scan_mux_hclk.u_mux"
}
lappend roots hclk "" [output_net $hclk]

# Unit of a fine gate, from the first register behind it, with the bank and port numbers left out
proc unit_of {gate} {
  set nets [list [output_net $gate]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_clock_cell $load]} {
        lappend nets [output_net $load]
      } else {
        set name [string map {\\ ""} [$load getName]]
        return [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] {}]
      }
    }
  }
  return "none"
}

set region_of [dict create]
set sinks [dict create]
set gate_units [dict create]
foreach {region root net} $roots {
  if {$root ne ""} {
    dict set region_of [$root getName] $region
  }
  dict set sinks $region 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        error "clock_power: the clock reaches [$inst getName] at [[$iterm getMTerm] getName]"
      }
      if {[is_clock_cell $inst]} {
        if {[dict exists $region_of [$inst getName]]} {
          continue
        }
        dict set region_of [$inst getName] $region
        lappend queue [output_net $inst]
        if {[kind_of $inst] eq "fine gates"} {
          dict incr gate_units [unit_of $inst]
        }
      } else {
        dict incr sinks $region
      }
    }
  }
}

# Sum the power of every clock cell by region and kind
# The cells counted are those reached from a root and those that scripts/idle_power.tcl counts in its
# clock groups by name; of these, the trunk's are reached from no root, and any other is unreached.
set clock_names {^(u_gate_|clk_|clkbuf_|clkload|u_scan_mux_)}
set trunk_names {^(clk_root|clk_spine|clk_rib_|clk_scan|u_scan_mux_)}
set sums [dict create]
set masters [dict create]
foreach cell [get_cells *] {
  set name [string map {\\ ""} [get_full_name $cell]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [get_full_name $cell]]
  }
  if {$inst eq "NULL"} {
    error "clock_power: no database instance for [get_full_name $cell]"
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $region_of [$inst getName]]} {
    set region [dict get $region_of [$inst getName]]
  } elseif {[regexp {^spare_r[0-9]+c[0-9]+_} [$inst getName]]} {
    # a spare that no root reaches has its clock pin tied low
    continue
  } elseif {[regexp $trunk_names [$inst getName]]} {
    set region "trunk"
  } elseif {[regexp {^u_gate_([^.]+)\.} [$inst getName]]} {
    # the regional gate's own enable and reset cells
    set region [regsub {^u_gate_([^.]+)\..*$} [$inst getName] {\1}]
  } elseif {[regexp $clock_names [$inst getName]] || [regexp {^ICG} $master]} {
    set region "unreached"
  } else {
    continue
  }
  set kind [kind_of $inst]
  if {$region eq "trunk"} {
    set kind "trunk"
  }
  lassign [sta::instance_power $cell] internal switching leakage total
  set key [list $region $kind]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] count sum_internal sum_switching sum_leakage
  dict set sums $key [list [expr {$count + 1}] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                        [expr {$sum_leakage + $leakage}]]
  dict lappend masters $key $master
}

# One line a region and kind, in W, then the masters and the sinks of each region
set out [open $::env(CLOCK_POWER_OUT) w]
dict for {key figures} $sums {
  puts $out "cells [join $figures] [join $key |]"
}
dict for {key list} $masters {
  set counts [dict create]
  foreach master $list {
    dict incr counts [regsub {_ASAP7_75t_} $master {_}]
  }
  puts $out "masters [join $key |] [join [lmap {master count} $counts {string cat $master : $count}]]"
}
dict for {region count} $sinks {
  puts $out "sinks $count $region"
}
dict for {unit count} $gate_units {
  puts $out "gates $count $unit"
}
close $out
puts "clock_power: written $::env(CLOCK_POWER_OUT)"
