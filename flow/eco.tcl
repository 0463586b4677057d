# Routed ECO

source [file join [file dirname [info script]] kit.tcl]
set clock_tree_built 1

# Load the slow and fast corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
# The first pass starts from the routed database, a second from the first pass's (ECO_START)
set eco_start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "6_route"}]
read_db $results/$eco_start.odb
source $platform/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]

proc report_corners {stage} {
  foreach corner {slow fast shift_slow shift_fast} {
    puts [format "eco: %s, %s corner: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Extract as sign-off does
# The router's extraction spreads the coupling of each wire along it, where sign-off's puts all of it
# at the far end of each straight run. A 150 um clock branch then read 11 ps faster here than at
# sign-off, so the stage times on sign-off's extractor and settings.
set rcx_script [file join [file dirname [info script]] rcx.tcl]
proc extract_as_signoff {def spef} {
  set ::env(RCX_DEF) $def
  set ::env(RCX_SPEF) $spef
  exec openroad -no_splash -no_init -threads $::threads -exit $::rcx_script > [file rootname $spef]_rcx.log 2>@1
}

# Time the routed design on its extracted wires in func and shift
# One set of RC rules serves both corners. The shift constraints count from the mean arrival, so
# they are read again once their scenes have wires.
extract_as_signoff $results/$eco_start.def $results/7_eco_routed.spef
set_mode func
read_sdc $::env(FLOW_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_eco_routed.spef
}
read_sdc $::env(FLOW_SDC)
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
foreach corner {shift_slow shift_fast} {
  read_spef -corner $corner $results/7_eco_routed.spef
}
read_sdc -mode shift constraints/shift.sdc
set_mode func
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_corners "before"

# Open the routes for edits
remove_fillers
global_route -start_incremental

# Note each cell's master and place
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Keep the port nets and their buffers as routed
# Their pins lie among the port wires at the die's edges, where a resized or added cell found no
# access for the router.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set_dont_touch [$net getName]
  foreach iterm [$net getITerms] {
    set_dont_touch [[$iterm getInst] getName]
  }
}

# Keep the cells that an earlier attempt left router markers beside as they are
# An attempt whose repair does not route clean lists the cells at its markers in 7_eco_avoid.txt, and
# the make rule runs the stage once more with that list, so the next repair picks other cells.
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set channel [open $::env(ECO_AVOID)]
  set avoided 0
  foreach name [split [string trim [read $channel]] "\n"] {
    if {$name ne "" && [$block findInst $name] ne "NULL"} {
      set_dont_touch $name
      set ::avoided_cells($name) 1
      incr avoided
    }
  }
  close $channel
  puts "eco: $avoided cells beside an earlier attempt's router markers are kept as they are"
}

# Balance the leaf trees on the extracted wires
# The clock tree stage balances the leaf trees on global routes, which left their arrivals up to
# 21 ps apart after detailed routing. Here each tree's branch buffer, last pad and first buffers are
# sized again on sign-off's extraction, as the clock tree stage sized them. Only masters change, so
# these cells are legalized and their nets routed again with the repair's cells.
source [file join [file dirname [info script]] clock_tune.tcl]
set leaf_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_gate_(.*)\.u_icg$} $name -> region] && ![dict exists $branch_groups $region]} {
    lappend leaf_drivers $inst
  } elseif {[regexp {^clk_(.*)_([0-9]+)$} $name -> region index] && [dict exists $branch_groups $region]} {
    lappend leaf_drivers $inst
  }
}

# Leave the clock trees of a second pass as the first pass tuned them
if {$eco_start ne "6_route"} {
  set leaf_drivers {}
  puts "eco: second pass from $eco_start, whose clock trees stay as they are"
}

# The pads stand in a chain right behind the tree's driver
proc pads_below {inst} {
  set pads {}
  set output [output_of $inst]
  while {1} {
    set loads [loads_of [$output getNet]]
    if {[llength $loads] != 1} {
      break
    }
    set load [[lindex $loads 0] getInst]
    if {![string match clk_pad_* [$load getName]] || [string match clk_pad_fine_* [$load getName]]} {
      break
    }
    lappend pads $load
    set output [output_of $load]
  }
  return $pads
}

# The aim is the median tree, which the others reach with the least change
set centres [lsort -real [lmap inst $leaf_drivers {leaf_centre $inst}]]
set aim [expr {[llength $centres] > 0 ? [lindex $centres [expr {[llength $centres] / 2}]] : 0.0}]
foreach inst $leaf_drivers {
  set pads [pads_below $inst]
  set centre [leaf_centre $inst]

  # Keep a tree whose pads stood beside an earlier attempt's markers
  # A resized pad beside the others of its chain left shorts between their pins on M1 that the
  # incremental route could not clear.
  if {[llength [lmap pad $pads {expr {[info exists ::avoided_cells([$pad getName])] ? $pad : [continue]}}]] > 0} {
    puts [format "eco: clock %-16s kept, its pads stand beside an earlier attempt's markers" \
      [string map {u_gate_ "" .u_icg ""} [$inst getName]]]
    continue
  }
  set tuned [tune_tree $inst $pads $aim]
  if {$tuned ne ""} {
    puts [format "eco: clock %-16s %d pads, %s sized, %.1f ps from %.1f, was %.1f" \
      [string map {u_gate_ "" .u_icg ""} [$inst getName]] [llength $pads] [lindex $tuned 1] [lindex $tuned 0] $aim $centre]
  }
}
puts [format "eco: %d leaf trees balanced towards %.1f ps, their median" [llength $leaf_drivers] $aim]

# Size the drivers of the register groups within each leaf tree towards its median
# The clock tree stage evens the groups out on global routes, which left one directory bank's groups
# up to 30 ps apart after detailed routing and a skew of 61.3 ps across regions. Only masters change.
# A group whose slew at the registers then exceeds the aim is sized again, sharp first, since a fine
# gate of a directory bank whose registers lay 68 um apart gave 61 ps of slew at the typical corner.
set sized 0
set worst_before 0.0
set worst_after 0.0
foreach inst $leaf_drivers {
  set target [tree_median $inst]
  foreach group [group_drivers $inst] {
    lassign $group driver registers
    set excess [expr {abs([sample_mean $registers] - $target)}]
    set worst_before [expr {max($worst_before, $excess)}]
    if {$excess <= $group_threshold} {
      set worst_after [expr {max($worst_after, $excess)}]
      continue
    }
    set keep [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set worst_after [expr {max($worst_after, [size_group $driver $registers $target])}]
    $driver setDoNotTouch $keep
    incr sized
  }
}
puts [format "eco: %d register groups sized, worst distance from their tree's median %.1f ps, was %.1f" $sized $worst_after $worst_before]
puts "eco: [sharpen_groups $leaf_drivers] register groups sized again for their slew"
report_corners "after the clock balance"

# Repair setup and hold at both corners in both modes on the extracted wires
# Sign-off's extraction reads a few ps apart from this one, so the round aims a little past zero.
# Only the ends under that margin get cells, since the router fits a few dozen new cells into the
# crowded bottom rows and not a thousand. A design that meets both comes through unchanged.
# Hold aims at 5 ps, since sign-off read one scan path 4.7 ps worse than this stage, and a chip
# that times the block flat reads its hold a few ps worse again. The repair asks for 10 ps, since the
# new cells' routes took 2.5 ps of the 5 ps that it left in Release 1.4, and 4.1 ps of 7.6 ps on a
# scan input in the crossbar in a Release 1.5 trial with spare cells.
set eco_margin 1.0
set eco_hold_margin 10.0
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $eco_margin} {
  repair_timing -setup -setup_margin $eco_margin
}
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
}
report_corners "after repair"

# Move each new cell beside its first load, to keep it clear of the full rows at the die's edges
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          $inst setLocation [$box xMin] [$box yMin]
          $inst setPlacementStatus PLACED
          break
        }
      }
    }
  }
}

# Legalize new and resized cells
# The clock tree stage fixes its pads (FIRM), which the legalizer leaves where they stand. A pad
# resized here to a wider master then overlapped the tap cell beside it, so each resized fixed cell
# may move while the cells are legalized, and is fixed again after.
set refixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] ne [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    lappend refixed $inst
  }
}
detailed_placement
foreach inst $refixed {
  $inst setPlacementStatus FIRM
}
puts "eco: [llength $refixed] resized fixed cells legalized"
check_placement -verbose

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
# A further call starts from the wires that are there and reroutes only around the markers, so up
# to two more are made. Nets still left with violations then lose their wires and route once more
# from scratch, since nets next to new cells can keep a pin without access.
proc count_route_markers {file} {
  set channel [open $file]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  return $markers
}

global_route -end_incremental
set drc_report $results/7_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set call 2} {$call <= 3 && [count_route_markers $drc_report] > 0} {incr call} {
  puts "eco: [count_route_markers $drc_report] router markers left, detailed route call $call"
  detailed_route -output_drc $drc_report -verbose 1
}

set channel [open $drc_report]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
if {[llength $names] > 0} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # Give the bare nets new guides, since the detailed router leaves a net without guides open
  global_route -end_incremental
  puts "eco: routing [llength $names] nets again"
  detailed_route -output_drc $drc_report -verbose 1
}

# Keep the routed database if the repair does not route clean
# Hold buffers beside the south ports can leave pins without access. A repair that leaves markers is
# worth less than the routed database, whose few misses then stand in the pending list, so the stage
# ends with status 3 and the make rule takes the route stage's database instead.
# The stage names the database it delivers, with that database's slack and router markers, in
# 7_eco_delivered.txt, which the route check in CI judges.
proc write_delivered {database reason setup hold markers} {
  global results
  set channel [open $results/7_eco_delivered.txt w]
  puts $channel "database $database"
  puts $channel "reason $reason"
  puts $channel [format "setup_wns %.1f" $setup]
  puts $channel [format "hold_wns %.1f" $hold]
  puts $channel "router_markers $markers"
  close $channel
  puts [format "eco: delivers %s (%s), setup WNS %.1f ps, hold WNS %.1f ps, %d router markers" \
    $database $reason $setup $hold $markers]
}

set markers [count_route_markers $drc_report]
if {$markers > 0} {
  puts "eco: $markers router markers left after the repair, so the database of $eco_start is kept"
  set channel [open $drc_report]
  set boxes [regexp -all -inline {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} [read $channel]]
  close $channel
  set dbu [$block getDbUnitsPerMicron]
  set avoid {}
  if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set channel [open $::env(ECO_AVOID)]
    set avoid [split [string trim [read $channel]] "\n"]
    close $channel
  }
  foreach {all x0 y0 x1 y1} $boxes {
    set area [list [expr {round(($x0 - 1.0) * $dbu)}] [expr {round(($y0 - 1.0) * $dbu)}] \
      [expr {round(($x1 + 1.0) * $dbu)}] [expr {round(($y1 + 1.0) * $dbu)}]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] >= [lindex $area 0] && [$box xMin] <= [lindex $area 2] &&
          [$box yMax] >= [lindex $area 1] && [$box yMin] <= [lindex $area 3] &&
          ![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        lappend avoid [$inst getName]
      }
    }
  }
  set channel [open $results/7_eco_avoid.txt w]
  puts $channel [join [lsort -unique $avoid] "\n"]
  close $channel
  puts "eco: [llength [lsort -unique $avoid]] cells beside the markers listed in 7_eco_avoid.txt for another attempt"
  write_delivered $eco_start "the repair left $markers router markers" $setup_before $hold_before \
    [count_route_markers $results/${eco_start}_drc.rpt]
  exit 3
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
save_stage 7_eco

# Time the result
extract_as_signoff $results/7_eco.def $results/7_eco.spef
foreach corner {slow fast shift_slow shift_fast} {
  read_spef -corner $corner $results/7_eco.spef
}
read_sdc $::env(FLOW_SDC)
read_sdc -mode shift constraints/shift.sdc
set_mode func
set report $results/7_eco_timing.rpt
tee -file $report -quiet {report_worst_slack -max}
tee -file $report -append -quiet {report_tns -max}
tee -file $report -append -quiet {report_worst_slack -min}
tee -file $report -append -quiet {report_tns -min}
tee -file $report -append -quiet {report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end}
report_corners "after"
write_delivered 7_eco "the repair routed clean" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] $markers
puts [format "eco: after, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.0f um2" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [expr {[rsz::design_area] * 1e12}]]
