# Clock tree queries and tuning, shared by the clock tree stage and the routed ECO
# A leaf tree is named by the cell that drives it: a regional gate, or a branch buffer of a region
# that branches. Arrivals are read from whatever parasitics the stage has loaded.

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Collect the register and SRAM clock pins below a clock net
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [loads_of $current] {
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[output_of [$iterm getInst]] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Read the late arrival at the slow corner, in ps
proc late_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The middle of the range of a tree's late arrivals, over all its registers and SRAMs
# Trees are balanced on the middle of their range rather than on their mean, since the worst pair
# of registers joins the late end of one tree to the early end of another. A tree whose fine clock
# gates leave a group of registers early then moves as much as that group asks.
proc leaf_centre {inst} {
  set arrivals [lmap iterm [clock_sinks [[output_of $inst] getNet]] {late_arrival $iterm}]
  return [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2.0}]
}

# Step a set of cells up or down the list of masters by the same number of sizes, to bring the middle
# of a leaf tree's range nearest to an aim
# Each cell keeps its place relative to the others, and the steps stop where any cell would leave
# the list. Since a step changes the delay of a lightly and a heavily loaded buffer by different
# amounts, a set of cells is held to the spread of arrivals that the tree builder gave the tree: any
# widening counts against the step like a miss of the aim. A cell whose master is not in the list
# starts from the nearest smaller one. A single cell is tried at every size. Cells that the tree
# keeps from repair are sized all the same, and kept again.
proc tune_size {inst cells masters latest} {
  set bases {}
  foreach cell $cells {
    set base 0
    set current [[$cell getMaster] getName]
    for {set index 0} {$index < [llength $masters]} {incr index} {
      if {[lindex $masters $index] eq $current} {
        set base $index
        break
      }
      if {[size_of [lindex $masters $index]] < [size_of $current]} {
        set base $index
      }
    }
    lappend bases $base
  }
  set kept [lmap cell $cells {$cell isDoNotTouch}]
  foreach cell $cells {
    $cell setDoNotTouch 0
  }
  set last [expr {[llength $masters] - 1}]
  set spread [leaf_spread $inst]
  set best {}
  for {set offset -[tcl::mathfunc::min {*}$bases]} {$offset <= $last - [tcl::mathfunc::max {*}$bases]} {incr offset} {
    foreach cell $cells base $bases {
      replace_cell [$cell getName] [lindex $masters [expr {$base + $offset}]]
    }
    set miss [expr {abs([leaf_centre $inst] - $latest)}]
    if {[llength $cells] > 1} {
      set miss [expr {$miss + max(0.0, [leaf_spread $inst] - $spread)}]
    }
    if {$best eq "" || $miss < [lindex $best 1] - 0.05} {
      set best [list $offset $miss]
    }
  }
  foreach cell $cells base $bases keep $kept {
    replace_cell [$cell getName] [lindex $masters [expr {$base + [lindex $best 0]}]]
    $cell setDoNotTouch $keep
  }
  return [lindex $best 1]
}

# Spread of the late arrivals of all the registers and SRAMs of a leaf tree
proc leaf_spread {inst} {
  set arrivals [lmap iterm [clock_sinks [[output_of $inst] getNet]] {late_arrival $iterm}]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Drive strength of a buffer master from its name, as in BUFx12f
proc size_of {master} {
  if {![regexp {x([0-9]+)} $master -> size]} {
    return 0
  }
  return $size
}

# Tune a leaf tree towards an aim for the middle of its range: a branch buffer that drives the tree, the last of its
# pads alone over every size, then the buffers that the tree starts with, stepped together. Returns the miss left and the masters chosen,
# or nothing for a tree with neither.
proc tune_tree {inst pads latest} {
  set groups {}
  set output [output_of $inst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend groups [list $inst] $::clock_buffers
  }
  if {[llength $pads] > 0} {
    lappend groups [list [lindex $pads end]] $::tuning_buffers
    set output [output_of [lindex $pads end]]
  }
  set first [lmap iterm [loads_of [$output getNet]] {$iterm getInst}]
  if {[llength $first] > 0 && [llength [lsearch -all -inline -not -regexp [lmap cell $first {[$cell getMaster] getName}] {^BUF}]] == 0} {
    lappend groups $first [expr {[llength $first] == 1 ? $::tuning_buffers : $::clock_buffers}]
  }
  if {[llength $groups] == 0} {
    return {}
  }
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach {cells masters} $groups {
      set miss [tune_size $inst $cells $masters $latest]
    }
  }
  return [list $miss [join [lmap {cells masters} $groups {[[lindex $cells 0] getMaster] getName}] " and "]]
}

# Fine clock gates: the ICG cells below the regional gates and the ungated tap, the spare cells' gates aside
proc is_fine_gate {inst} {
  return [expr {[regexp {^ICG} [[$inst getMaster] getName]] && ![regexp {^(u_gate_|spare_)} [$inst getName]]}]
}

proc sample_mean {iterms} {
  set step [expr {max(1, [llength $iterms] / 16)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $iterms]} {incr index $step} {
    set sum [expr {$sum + [late_arrival [lindex $iterms $index]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc gate_excess {gate target} {
  return [expr {[sample_mean [clock_sinks [[$gate findITerm GCLK] getNet]]] - $target}]
}

# Size a fine gate so that the mean arrival of its registers comes nearest to a target
proc size_fine_gate {gate target} {
  set keep [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set best {}
  foreach master $::fine_gate_masters {
    replace_cell [$gate getName] $master
    set miss [expr {abs([gate_excess $gate $target])}]
    if {$best eq "" || $miss < [lindex $best 1] - 0.05} {
      set best [list $master $miss]
    }
  }
  replace_cell [$gate getName] [lindex $best 0]
  $gate setDoNotTouch $keep
  return [lindex $best 1]
}

# The registers and SRAMs that a leaf tree drives directly, and the fine gates below it
proc tree_members {inst} {
  set direct {}
  set below {}
  set nets [list [[output_of $inst] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [loads_of $current] {
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [[output_of $load] getNet]
      } elseif {[is_fine_gate $load]} {
        lappend below $load
      } else {
        lappend direct $iterm
      }
    }
  }
  return [list $direct $below]
}

# The groups of a leaf tree: each cell below its driver that drives registers or SRAMs, with those pins
proc group_drivers {inst} {
  set drivers {}
  set nets [list [[output_of $inst] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set registers {}
    foreach iterm [loads_of $current] {
      set load [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
        lappend nets [[output_of $load] getNet]
      } else {
        lappend registers $iterm
      }
    }
    set driver [driver_of $current]
    if {[llength $registers] > 0 && $driver ne "" && [$driver getInst] ne $inst} {
      lappend drivers [list [$driver getInst] $registers]
    }
  }
  return $drivers
}

# Worst late slew at the clock pins of a group's registers and SRAMs, in ps
proc group_slew {registers} {
  set worst 0.0
  foreach iterm $registers {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Size a group's driver so that the mean arrival of its registers comes nearest to a target
# With sharp set, a size whose slew at the registers stays within clock_slew_aim is taken before any
# that does not, and among sizes that all miss the aim the sharpest is taken.
proc size_group {driver registers target {sharp_first 0}} {
  set masters [expr {[is_fine_gate $driver] ? $::fine_gate_masters : $::tuning_buffers}]
  set best [list [[$driver getMaster] getName] [expr {abs([sample_mean $registers] - $target)}] [group_slew $registers]]
  foreach master $masters {
    replace_cell [$driver getName] $master
    set miss [expr {abs([sample_mean $registers] - $target)}]
    set slew [group_slew $registers]
    if {!$sharp_first} {
      set better [expr {$miss < [lindex $best 1] - 0.05}]
    } else {
      set sharp [expr {$slew <= $::clock_slew_aim}]
      set best_sharp [expr {[lindex $best 2] <= $::clock_slew_aim}]
      set better [expr {($sharp && !$best_sharp) || ($sharp && $miss < [lindex $best 1] - 0.05)
                        || (!$sharp && !$best_sharp && $slew < [lindex $best 2] - 0.5)}]
    }
    if {$better} {
      set best [list $master $miss $slew]
    }
  }
  replace_cell [$driver getName] [lindex $best 0]
  return [lindex $best 1]
}

# Size again, sharp first, every group driver whose registers' slew exceeds clock_slew_aim
proc sharpen_groups {leaf_drivers} {
  set sharpened 0
  foreach inst $leaf_drivers {
    set target [tree_median $inst]
    foreach group [group_drivers $inst] {
      lassign $group driver registers
      if {[group_slew $registers] <= $::clock_slew_aim} {
        continue
      }
      set keep [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      size_group $driver $registers $target 1
      $driver setDoNotTouch $keep
      incr sharpened
    }
  }
  return $sharpened
}

# The median late arrival over a leaf tree's registers and SRAMs
proc tree_median {inst} {
  set arrivals [lsort -real [lmap iterm [clock_sinks [[output_of $inst] getNet]] {late_arrival $iterm}]]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}
