# Clock tree

source [file join [file dirname [info script]] kit.tcl]
source [file join [file dirname [info script]] clock_tune.tcl]

# Load the slow and fast corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $results/4_place.odb
read_timing_setup

# Leave scan_en free, so that repair sees the shift paths and pads their hold
unset_case_analysis [get_ports scan_en]

set_wire_rc -clock -resistance $clock_wire_rc(resistance) -capacitance $clock_wire_rc(capacitance)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Locate a pin, or its cell where that is a standard cell
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Move a point out of every SRAM and its halo, to the nearest side inside the core
proc clear_of_blocks {point} {
  lassign $point x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / double($dbu) - $::macro_halo - 0.5}]
    set ly [expr {[$box yMin] / double($dbu) - $::macro_halo - 0.5}]
    set ux [expr {[$box xMax] / double($dbu) + $::macro_halo + 0.5}]
    set uy [expr {[$box yMax] / double($dbu) + $::macro_halo + 0.5}]
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
      continue
    }
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
                 [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x > $::core_lx && $new_x < $::core_ux && $new_y > $::core_ly && $new_y < $::core_uy} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  return [list $x $y]
}

# Put an instance's centre at a point, on the row and site grid
proc place_centre {inst point} {
  lassign $point x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set lx [expr {$x - [$master getWidth] / 2.0 / $dbu}]
  set ly [expr {$y - [$master getHeight] / 2.0 / $dbu}]
  set lx [expr {$::core_lx + round(($lx - $::core_lx) / $::site_width) * $::site_width}]
  set ly [expr {$::core_ly + round(($ly - $::core_ly) / $::row_height) * $::row_height}]
  $inst setLocation [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Add a buffer between a driver's net and some of its loads
proc add_buffer {name master point driver_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $driver_net
  [$inst findITerm Y] connect $net
  place_centre $inst $point
  lappend ::trunk_cells $inst
  return $inst
}

# Split loads into groups along x, by k-means from evenly spaced starts
proc split_by_x {loads count} {
  set xs [lmap iterm $loads {lindex [iterm_location $iterm] 0}]
  set sorted [lsort -real $xs]
  set centres {}
  for {set group 0} {$group < $count} {incr group} {
    lappend centres [lindex $sorted [expr {int(($group + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set round 0} {$round < 50} {incr round} {
    set sums [lrepeat $count 0.0]
    set sizes [lrepeat $count 0]
    set members [lrepeat $count {}]
    foreach iterm $loads x $xs {
      set best 0
      for {set group 1} {$group < $count} {incr group} {
        if {abs($x - [lindex $centres $group]) < abs($x - [lindex $centres $best])} {
          set best $group
        }
      }
      lset sums $best [expr {[lindex $sums $best] + $x}]
      lset sizes $best [expr {[lindex $sizes $best] + 1}]
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set moved [lmap sum $sums size $sizes {expr {$sum / max($size, 1)}}]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $members
}

# Drive each group of loads through a buffer of its own, behind one buffer beside the driver
# The buffer beside a gate keeps the gate's load light. Driving the fill region's branches from the
# gate itself made them 10 and 25 ps later.
proc add_branches {name net point groups} {
  set head [add_buffer clk_${name} $::trunk_buffer [clear_of_blocks $point] $net [concat {*}$groups]]
  set head_net [[$head findITerm Y] getNet]
  lappend ::trunk_nets $head_net
  set branches {}
  set index 0
  foreach group $groups {
    set centre [centroid $group]
    set branch [add_buffer clk_${name}_$index $::trunk_buffer [clear_of_blocks $centre] $head_net $group]
    lappend branches $branch

    # Repeat a long branch halfway
    # A single 150 um branch wire took 55 ps at FF in the flow's extraction and 66 ps in sign-off's,
    # which left hold at its registers 11 ps worse at sign-off than the ECO stage had judged it.
    if {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1]) > $::branch_repeat_distance} {
      set middle [list [expr {([lindex $centre 0] + [lindex $point 0]) / 2.0}] [expr {([lindex $centre 1] + [lindex $point 1]) / 2.0}]]
      set repeater [add_buffer clk_${name}_${index}_repeater $::trunk_buffer [clear_of_blocks $middle] $head_net \
        [list [$branch findITerm A]]]
      lappend ::trunk_nets [[$repeater findITerm Y] getNet]
    }
    incr index
  }
  return $branches
}

proc register_centre {groups} {
  set sum_x 0.0
  set sum_y 0.0
  set total 0
  foreach group $groups {
    foreach iterm $group {
      set weight 1
      if {[is_fine_gate [$iterm getInst]]} {
        set weight [llength [clock_sinks [[output_of [$iterm getInst]] getNet]]]
      }
      lassign [iterm_location $iterm] x y
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      incr total $weight
    }
  }
  return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

proc report_leaves {} {
  foreach inst $::leaf_drivers {
    set arrivals [lmap iterm [clock_sinks [[output_of $inst] getNet]] {late_arrival $iterm}]
    set input [expr {[regexp {^BUF} [[$inst getMaster] getName]] ? "A" : "CLK"}]
    puts [format "cts: %-20s %5d sinks, late arrival %6.1f to %6.1f ps, mean %6.1f, at its input %6.1f" \
      [string map {u_gate_ "" .u_icg ""} [$inst getName]] [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [late_arrival [$inst findITerm $input]]]
  }
}

proc report_slack {stage} {
  foreach corner {slow fast shift_slow shift_fast} {
    puts [format "cts: %s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

set trunk_cells {}
set trunk_nets {}

# Find the regional gates and where their loads lie
set gate_names {}
foreach {kind count} {dir 8 life 4 core 4} {
  for {set index 0} {$index < $count} {incr index} {
    lappend gate_names ${kind}_$index
  }
}
lappend gate_names fill
foreach name $gate_names {
  set gate($name) [find_inst u_gate_$name.u_icg]
  set gate_point($name) [clear_of_blocks [centroid [loads_of [[$gate($name) findITerm GCLK] getNet]]]]
}

# Move the scan clock mux to the clk pin
set mux [find_inst u_scan_mux_clk.u_mux]
set clk_box [[$block findBTerm clk] getBBox]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2.0 / $dbu}]
place_centre $mux [list $clk_x [expr {$core_ly + 2 * $row_height}]]
set root_net [[$mux findITerm Y] getNet]

# Place each gate at the middle of its registers and SRAMs, as the faster LVT cell of its size
# The fill region's west tree, behind its gate, head and branch buffers, sets the latest arrival that
# every other tree is padded to, and the RVT gate took about 10 ps more of it.
foreach name $gate_names {
  replace_cell [$gate($name) getName] $regional_gate_master
  place_centre $gate($name) $gate_point($name)
}

# Branch the regions that lie in far groups
# The fill region holds the fill buffer, tracker and memory-controller port in the west and the L2
# write registers in the east. The ungated registers lie in the CSR, crossbar and intake groups.
set leaf_drivers {}
foreach name $gate_names {
  if {![dict exists $branch_groups $name]} {
    lappend leaf_drivers $gate($name)
  }
}
dict for {name count} $branch_groups {
  if {$name eq "ungated"} {
    set net $root_net
    set loads [loads_of $root_net]
    foreach gate_name $gate_names {
      set loads [lsearch -all -inline -not -exact $loads [$gate($gate_name) findITerm CLK]]
    }
    set point [centroid $loads]
  } else {
    set net [[$gate($name) findITerm GCLK] getNet]
    set loads [loads_of $net]
    lappend trunk_nets $net
  }
  set groups [split_by_x $loads $count]

  # Put the head of the branches at the middle of the registers, those behind fine gates counted
  # The fill region's west cluster has the deepest leaf trees of the block, so its branch is kept
  # short. At the middle of the gate's loads, which count a fine gate as one, the head stood 98 um
  # from the west cluster and needed a repeater there, which made that tree 34 ps later.
  set point [register_centre $groups]
  if {$name ne "ungated"} {
    place_centre $gate($name) [clear_of_blocks $point]
    set point [iterm_location [$gate($name) findITerm GCLK]]
  }
  lappend leaf_drivers {*}[add_branches $name $net $point $groups]
}

# Build the ribs and the spine from the gates down to the clk pin
# Each rib buffer sits at the middle of its gates, the north one on the spine. The spine buffer
# feeds the three ribs and the ungated tap, so every gate is three buffers below the mux.
set ribs {
  south_west {fill core_0 core_1}
  south_east {core_2 core_3 life_0 life_1 life_2 life_3}
  north {dir_0 dir_1 dir_2 dir_3 dir_4 dir_5 dir_6 dir_7}
}
set spine_loads [list [[find_inst clk_ungated] findITerm A]]
foreach {rib members} $ribs {
  set loads [lmap name $members {$gate($name) findITerm CLK}]
  lassign [centroid $loads] x y
  if {$rib eq "north"} {
    set x $clk_x
  }
  set rib_buffer [add_buffer clk_rib_$rib $trunk_buffer [clear_of_blocks [list $x $y]] $root_net $loads]
  lappend trunk_nets [[$rib_buffer findITerm Y] getNet]
  lappend spine_loads [$rib_buffer findITerm A]
}
lassign [centroid $spine_loads] spine_x spine_y
set spine [add_buffer clk_spine $trunk_buffer [clear_of_blocks [list $clk_x $spine_y]] $root_net $spine_loads]
set root [add_buffer clk_root $root_buffer [list $clk_x [expr {$core_ly + 6 * $row_height}]] $root_net \
            [list [$spine findITerm A]]]
lappend trunk_nets $root_net [[$root findITerm Y] getNet] [[$spine findITerm Y] getNet]

# Buffer scan_clk on its way from the west edge to the clk mux
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_head [add_buffer clk_scan $root_buffer [clear_of_blocks [iterm_location [lindex [loads_of $scan_net] 0]]] \
                 $scan_net [loads_of $scan_net]]
lassign [iterm_location [$mux findITerm B1]] mux_x mux_y
lassign [iterm_location [output_of $scan_head]] head_x head_y
add_buffer clk_scan_east $root_buffer [clear_of_blocks [list [expr {($mux_x + $head_x) / 2}] [expr {($mux_y + $head_y) / 2}]]] \
  [[output_of $scan_head] getNet] [list [$mux findITerm B1]]

# Repeat the select lines from the west edge to the clk mux
# Case analysis holds scan_mode and its inverse in every mode, so repair leaves their long wires
# alone, and an inverter at the west edge left 0.43 ns of slew at the mux.
foreach pin {A2 B2} {
  set net [[$mux findITerm $pin] getNet]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver ne ""} {
    lassign [iterm_location $driver] from_x from_y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set loads [list [$mux findITerm $pin]]
  for {set step 3} {$step > 0} {incr step -1} {
    set point [list [expr {$from_x + ($clk_x - $from_x) * $step / 4.0}] [expr {$from_y + ($mux_y - $from_y) * $step / 4.0}]]
    set repeater [add_buffer scan_mode_${pin}_$step $pad_buffer [clear_of_blocks $point] $net $loads]
    [[$repeater findITerm Y] getNet] setSigType SIGNAL
    set loads [list [$repeater findITerm A]]
  }
}

foreach inst $trunk_cells {
  puts [format "cts: %-20s %-22s at %6.1f %6.1f" [$inst getName] [[$inst getMaster] getName] {*}[iterm_location [$inst findITerm A]]]
}

# Legalize the trunk and the gates, then hold them
global_connect
detailed_placement
foreach inst [concat $trunk_cells [list $mux] [lmap name $gate_names {set gate($name)}]] {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}

# Route the trunk on M6 and M7 at the default width and double spacing
# The M6 and M7 width table lacks twice the default width, and the router wrote such a rule at the
# default width without its spacing. The next legal width, 0.16 um, made the regional gates' taps
# 7 to 13 ps later.
create_ndr -name clock_trunk -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $trunk_layers [$net getName]
}

# Build the leaf trees below the gates, the branches and the hclk mux
set leaf_nets [lmap inst $leaf_drivers {[[output_of $inst] getNet] getName}]
lappend leaf_nets [[[output_of [find_inst u_scan_mux_hclk.u_mux]] getNet] getName]

# Place each fine clock gate at the middle of its registers
# The placer leaves a gate beside its enable logic, up to 60 um from most of its registers, which
# gave 77 ps of clock slew at the slow corner in a directory bank.
set fine_moved 0
foreach inst [$block getInsts] {
  if {[is_fine_gate $inst] && [$inst getPlacementStatus] ne "FIRM"} {
    place_centre $inst [clear_of_blocks [centroid [loads_of [[$inst findITerm GCLK] getNet]]]]
    incr fine_moved
  }
}
detailed_placement
puts "cts: $fine_moved fine clock gates placed at the middle of their registers"

# Build a tree behind each fine clock gate that drives more registers than synthesis puts behind one
set fine_trees 0
foreach inst [$block getInsts] {
  if {[is_fine_gate $inst]} {
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [loads_of $net]] > $fine_gate_tree_sinks} {
      lappend leaf_nets [$net getName]
      incr fine_trees
    }
  }
}
puts "cts: $fine_trees fine clock gates drive more than $fine_gate_tree_sinks registers and get a tree"
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $clock_buffers -no_gate_clones {*}$leaf_tree_options

# Time the tree as built, on global routes
# Balancing reads the clock wires from global routes. With the placement estimate, which gives every
# clock wire the M5 and M6 resistance, groups of registers came 2 to 23 ps earlier at routing than
# estimated, each by its own amount, so that balanced fine clock gates were up to 40 ps early at
# routing. Each step that adds or moves cells routes again.
proc clock_wires {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
set_global_routing_setup
clock_wires
report_leaves

# Balance the fine clock gates against their leaf trees
# The tree builder balances a fine gate's registers against their neighbours only roughly, to within
# about 20 ps either way. A late gate moves up one buffer at a time while that brings the mean
# arrival of its registers nearer to that of the registers that the tree drives directly. An early
# gate gets a pad ahead of its clock pin, sized to the same aim. Each gate is then sized, which
# moves its registers by a few ps a step.
set lifted 0
set fine_pads {}
set fine_gates 0
foreach inst $leaf_drivers {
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
  incr fine_gates [llength $below]
  if {[llength $direct] == 0 || [llength $below] == 0} {
    continue
  }
  set target [sample_mean $direct]
  foreach fine_gate $below {
    set clock_pin [$fine_gate findITerm CLK]
    set excess [gate_excess $fine_gate $target]

    # Lift a late gate
    while {$excess > $fine_gate_threshold} {
      set driver [driver_of [$clock_pin getNet]]
      if {$driver eq "" || [$driver getInst] eq $inst || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      set step [expr {[late_arrival $clock_pin] - [late_arrival $input]}]
      if {abs($excess - $step) >= $excess} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect [$input getNet]
      set excess [expr {$excess - $step}]
      incr lifted
    }

    # Pad an early gate, and take the pad out again where no size helps
    if {$excess < -$fine_gate_threshold} {
      set net [$clock_pin getNet]
      set pad [add_buffer clk_pad_fine_[llength $fine_pads] $pad_buffer [iterm_location $clock_pin] $net [list $clock_pin]]
      set best {}
      foreach master $tuning_buffers {
        replace_cell [$pad getName] $master
        set miss [expr {abs([gate_excess $fine_gate $target])}]
        if {$best eq "" || $miss < [lindex $best 1]} {
          set best [list $master $miss]
        }
      }
      if {[lindex $best 1] < abs($excess)} {
        replace_cell [$pad getName] [lindex $best 0]
        lappend fine_pads $pad
      } else {
        set pad_net [[$pad findITerm Y] getNet]
        $clock_pin disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $pad_net
        $clock_pin connect $net
      }
    }

    # Size the gate to come nearest
    size_fine_gate $fine_gate $target
  }
}

# Take out the leaf buffers that lifting left without loads
set unloaded 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [loads_of $net]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unloaded
      set found 1
    }
  }
}
puts "cts: $unloaded leaf buffers left without loads taken out"
detailed_placement
foreach pad $fine_pads {
  $pad setPlacementStatus FIRM
}
clock_wires
puts "cts: $fine_gates fine clock gates, $lifted lifts by one buffer, [llength $fine_pads] pads"
report_leaves

# Even out the groups of registers within each leaf tree
# The tree builder leaves the registers of one leaf buffer or fine gate up to 30 ps from those of the
# next in the same tree. Each group's driver is sized towards the tree's median arrival, and a group
# still early gets a pad ahead of its driver, sized to come nearest. A group whose slew then exceeds
# the aim is sized again, sharp first.
set group_pads {}
for {set round 0} {$round < 2} {incr round} {
  set sized 0
  set padded 0
  foreach inst $leaf_drivers {
    set groups [group_drivers $inst]
    set target [tree_median $inst]
    foreach group $groups {
      lassign $group driver registers
      set excess [expr {[sample_mean $registers] - $target}]
      if {abs($excess) <= $group_threshold} {
        continue
      }
      set keep [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      set miss [size_group $driver $registers $target]
      incr sized
      set excess [expr {[sample_mean $registers] - $target}]
      if {$excess < -$group_threshold} {
        set input [$driver findITerm [expr {[is_fine_gate $driver] ? "CLK" : "A"}]]
        set net [$input getNet]
        set pad [add_buffer clk_pad_group_[llength $group_pads] $pad_buffer [iterm_location $input] $net [list $input]]
        set best {}
        foreach master $tuning_buffers {
          replace_cell [$pad getName] $master
          set miss [expr {abs([sample_mean $registers] - $target)}]
          if {$best eq "" || $miss < [lindex $best 1]} {
            set best [list $master $miss]
          }
        }
        if {[lindex $best 1] < abs($excess)} {
          replace_cell [$pad getName] [lindex $best 0]
          lappend group_pads $pad
          incr padded
        } else {
          set pad_net [[$pad findITerm Y] getNet]
          $input disconnect
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $pad_net
          $input connect $net
          set ::trunk_cells [lrange $::trunk_cells 0 end-1]
        }
      }
      $driver setDoNotTouch $keep
    }
  }
  detailed_placement
  clock_wires
  puts "cts: groups within the leaf trees, round $round: $sized sized, $padded padded"
}
foreach pad $group_pads {
  $pad setPlacementStatus FIRM
}
puts "cts: [sharpen_groups $leaf_drivers] register groups sized again for their slew"
report_leaves

# Pad the early leaf trees up to the latest
# A pad stands right behind its gate or branch buffer, so a gate's clock pin keeps its early arrival.
# Pads go in one a round, while a tree is more than the threshold early.
set latest [tcl::mathfunc::max {*}[lmap inst $leaf_drivers {leaf_centre $inst}]]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach inst $leaf_drivers {
    if {$latest - [leaf_centre $inst] < $pad_threshold} {
      continue
    }
    set output [output_of $inst]
    if {[info exists pads($inst)]} {
      set output [output_of [lindex $pads($inst) end]]
    }
    set net [$output getNet]
    set name clk_pad_[string map {u_gate_ "" .u_icg "" clk_ ""} [$inst getName]]_[llength [lindex [array get pads $inst] 1]]
    lappend pads($inst) [add_buffer $name $pad_buffer [iterm_location $output] $net [loads_of $net]]
    incr added
  }
  detailed_placement
  clock_wires
  if {$added == 0} {
    break
  }
}

# Size the last pad alone, and step the buffers that it drives together
# Stepping all the first buffers of a large tree moves its delay more finely than a pad, which left
# the fill region's west tree 11 ps late. Sizing them all alike instead undid the tree builder's
# balance between them: a first buffer that drives one fine clock gate and one that drives seven
# buffers were given the same size, and the gate's registers came 40 ps early at routing. Stepping
# without the spread term widened the fill region's west tree from 8 to 56 ps.
foreach inst $leaf_drivers {
  set tuned [tune_tree $inst [lindex [array get pads $inst] 1] $latest]
  if {$tuned eq ""} {
    continue
  }
  puts [format "cts: %-20s %d pads, %s sized, %.1f ps from %.1f" [string map {u_gate_ "" .u_icg ""} [$inst getName]] \
    [llength [lindex [array get pads $inst] 1]] [lindex $tuned 1] [lindex $tuned 0] $latest]
}
detailed_placement
foreach inst [array names pads] {
  foreach pad $pads($inst) {
    $pad setPlacementStatus FIRM
  }
}
clock_wires

# Pad the hclk tree up to the latest clk tree
# In shift scan_clk drives both roots, so an early hclk tree misses hold into clk registers and
# at scan_out[31], whose budget counts from the mean arrival.
set hclk_mux [find_inst u_scan_mux_hclk.u_mux]
set hclk_pads {}
for {set round 0} {$round < 12} {incr round} {
  if {$latest - [leaf_centre $hclk_mux] < $pad_threshold} {
    break
  }
  set output [output_of $hclk_mux]
  if {[llength $hclk_pads] > 0} {
    set output [output_of [lindex $hclk_pads end]]
  }
  set net [$output getNet]
  lappend hclk_pads [add_buffer clk_pad_hclk_$round $pad_buffer [iterm_location $output] $net [loads_of $net]]
  detailed_placement
  clock_wires
}
foreach pad $hclk_pads {
  $pad setPlacementStatus FIRM
}
puts [format "cts: hclk tree %d pads, late arrivals centred at %.1f ps against %.1f" [llength $hclk_pads] [leaf_centre $hclk_mux] $latest]

# Keep the tree as balanced through repair
foreach mux_name {u_scan_mux_clk.u_mux u_scan_mux_hclk.u_mux} {
  set_dont_touch $mux_name
  set nets [list [[output_of [find_inst $mux_name]] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set_dont_touch [$net getName]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        set_dont_touch [$inst getName]
        lappend nets [[output_of $inst] getNet]
      }
    }
  }
}

# Time the finished tree in func, with scan_en free again, and in shift
# Shift puts scan_clk on both roots, so the clk and hclk crossings become paths of one clock there
# and need hold repair that func never asks for. The shift constraints count from the mean arrival,
# so they are read again once their scenes have wires.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
estimate_parasitics -placement
read_sdc -mode shift constraints/shift.sdc
report_slack "after the tree"

# Repair load and slew, then setup and hold at both corners in both modes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
# Write the wires of the global routes, on which the tree was balanced, for this stage's clock report
# The placement estimate read 65 ps of slew at a fine gate whose registers saw 48 ps once routed.
clock_wires
estimate_parasitics -global_routing -spef_file $results/5_cts.spef
report_slack "after repair"
report_leaves

# Report timing at both corners
set report $results/5_cts_timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area

save_stage 5_cts

# Report the buffer tree of scan_en
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set pins 0
set depth 0
set widest 0
while {[llength $nets] > 0} {
  incr depth
  set next {}
  foreach net $nets {
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
        lappend next [[output_of [$iterm getInst]] getNet]
      } else {
        incr pins
      }
    }
  }
  set nets $next
}
puts "cts: scan_en reaches $pins pins through $buffers buffers and inverters, $depth levels deep, fanout $widest at most"
