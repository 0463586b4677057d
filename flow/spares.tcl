# Spare cells and metal revision tie pairs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_core [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set spare_site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set spare_row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Move a point out of every SRAM and its halo, to the nearest side that lies inside the core
# A side that lands in the halo of an abutting SRAM is passed over, since that SRAM would push the
# point back.
# A side that lands within spare_spacing um of a cluster already placed is passed over too, and a
# point with no side left is dropped.
proc spare_clear_of_blocks {x y} {
  lassign $::spare_core cx0 cy0 cx1 cy1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # half a cluster's width and height, so that no cell of it lands in the halo
  set margin_x 4.0
  set margin_y 1.0
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $::macro_halo - $margin_x}] \
                       [expr {[$box yMin] / double($dbu) - $::macro_halo - $margin_y}] \
                       [expr {[$box xMax] / double($dbu) + $::macro_halo + $margin_x}] \
                       [expr {[$box yMax] / double($dbu) + $::macro_halo + $margin_y}]]
    }
  }
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} {
      continue
    }
    set moves [list [list [expr {$x - $lx}] $lx $y] [list [expr {$ux - $x}] $ux $y] \
                 [list [expr {$y - $ly}] $x $ly] [list [expr {$uy - $y}] $x $uy]]
    foreach move [lsort -real -index 0 $moves] {
      lassign $move distance new_x new_y
      if {$new_x < $cx0 + $margin_x || $new_x > $cx1 - $margin_x || $new_y < $cy0 + $margin_y || $new_y > $cy1 - $margin_y} {
        continue
      }
      set clear 1
      foreach other $boxes {
        lassign $other olx oly oux ouy
        if {$new_x > $olx && $new_x < $oux && $new_y > $oly && $new_y < $ouy} {
          set clear 0
        }
      }
      foreach point $::spare_points {
        if {abs([lindex $point 0] - $new_x) + abs([lindex $point 1] - $new_y) < $::spare_spacing} {
          set clear 0
        }
      }
      if {$clear} {
        set x $new_x
        set y $new_y
        break
      }
    }
  }
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
      return {}
    }
  }
  return [list $x $y]
}

# Rows by their height in the core, with their orientation and extent, and what each row holds fixed:
# taps, and the SRAMs with their halos
set spare_row_orient {}
set spare_row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spare_row_orient [$box yMin] [$row getOrient]
  dict lappend spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set spare_fixed {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach y [dict keys $spare_row_orient] {
      if {$y + [[[lindex [$block getRows] 0] getSite] getHeight] > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
        dict lappend spare_fixed $y [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
      }
    }
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    dict lappend spare_fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Put an instance's lower left corner at the first free site of a row from a point, clear of taps and
# SRAM halos, and fix it
# The spares are fixed before the cells are legalized, so that the legalizer moves the logic cells
# aside. Left to the legalizer, a cluster in a full channel between two SRAMs moved 22 um.
proc spare_place {inst x y} {
  lassign $::spare_core cx0 cy0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set site [expr {round($::spare_site_width * $dbu)}]
  set x [expr {round($cx0 * $dbu) + round(($x - $cx0) / $::spare_site_width) * $site}]
  set y [expr {round($cy0 * $dbu) + round(($y - $cy0) / $::spare_row_height) * round($::spare_row_height * $dbu)}]
  if {![dict exists $::spare_row_orient $y]} {
    error "spares: no row at [expr {$y / double($dbu)}] um for [$inst getName]"
  }
  set width [[$inst getMaster] getWidth]
  set taken [expr {[dict exists $::spare_fixed $y] ? [dict get $::spare_fixed $y] : {}}]
  for {set step 0} {1} {incr step} {
    set clear 0
    foreach span [dict get $::spare_row_spans $y] {
      if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
        set clear 1
      }
    }
    foreach span $taken {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
    if {$step > 200} {
      error "spares: no free site near [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um for [$inst getName]"
    }
    incr x $site
  }
  $inst setOrient [dict get $::spare_row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::spare_fixed $y [list $x [expr {$x + $width}]]
  return [expr {($x + $width) / double($dbu)}]
}

proc spare_width {master} {
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Signal inputs of a master (clock pins included)
proc spare_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The clusters
lassign $spare_core cx0 cy0 cx1 cy1
set pitch_x [expr {($cx1 - $cx0 - 2 * $spare_edge) / ($spare_columns - 1)}]
set pitch_y [expr {($cy1 - $cy0 - 2 * $spare_edge) / ($spare_rows - 1)}]
set spare_cells {}
set spare_nets {}
set spare_area 0.0
set spare_points {}
set spare_clusters {}
set clusters 0
for {set row 0} {$row < $spare_rows} {incr row} {
  set y [expr {$cy0 + $spare_edge + $row * $pitch_y}]
  set odd [expr {$row % 2}]
  for {set column 0} {$column < $spare_columns - $odd} {incr column} {
    set grid_x [expr {$cx0 + $spare_edge + ($column + 0.5 * $odd) * $pitch_x}]
    set prefix [format "spare_r%dc%d" $row $column]
    set point [spare_clear_of_blocks $grid_x $y]
    if {$point eq ""} {
      puts [format "spares: %s dropped, no side of its SRAM is free" $prefix]
      continue
    }
    lassign $point x at_y
    lappend spare_points $point
    lappend spare_clusters [format "%s %.3f %.3f" $prefix $x $at_y]

    # Place the tie pair and the kinds in two rows centred on the point
    set members [list tie_low $spare_tie_low tie_high $spare_tie_high {*}$spare_kinds]
    set total 0.0
    foreach {kind master_name} $members {
      set total [expr {$total + [spare_width [[ord::get_db] findMaster $master_name]]}]
    }
    set half [expr {$total / 2.0}]
    set at_x [expr {$x - $half / 2.0}]
    set first_y $at_y
    set used 0.0
    set insts {}
    foreach {kind master_name} $members {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$kind]
      if {$used >= $half && $at_y == $first_y} {
        set at_x [expr {$x - $half / 2.0}]
        set at_y [expr {$first_y + $spare_row_height}]
      }
      set at_x [spare_place $inst $at_x $at_y]
      set used [expr {$used + [spare_width $master]}]
      set spare_area [expr {$spare_area + [spare_width $master] * [$master getHeight] / double($dbu)}]
      dict set insts $kind $inst
      lappend spare_cells [$inst getName]
    }

    # Tie every input low, clock pins included
    # The tie-high cell and every output stay open for a change to use, and the flops' tied clocks
    # keep them off the clock tree and the scan chains.
    set low [odb::dbNet_create $block ${prefix}_low]
    [[dict get $insts tie_low] findITerm L] connect $low
    dict for {kind inst} $insts {
      foreach iterm [spare_inputs $inst] {
        $iterm connect $low
      }
    }
    lappend spare_nets [$low getName]
    incr clusters
  }
}
# Keep the wired spares through repair and the ECO stage
foreach name $spare_cells {
  set_dont_touch $name
}
foreach name $spare_nets {
  set_dont_touch $name
}
set channel [open $results/4_spare_clusters.txt w]
puts $channel [join $spare_clusters "\n"]
close $channel
puts [format "spares: %d clusters of %d cells, %.1f um2, grid %.1f x %.1f um" $clusters \
  [expr {[llength $spare_kinds] / 2 + 2}] $spare_area $pitch_x $pitch_y]

# Put each metal revision bit's tie pair where the placer put the cell that drives the bit
# The net keeps the bit's name, so that a metal-only change finds it. The placement stage makes the
# pair abut once the cells are legalized.
set revision_cells {}
for {set bit 0} {$bit < 4} {incr bit} {
  set pair {}
  foreach side {high low} {
    set inst "NULL"
    foreach candidate [list "u_csr.g_revision\\\[$bit\\\].u_tie_$side" "u_csr.g_revision\[$bit\].u_tie_$side"] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} {
        break
      }
    }
    if {$inst eq "NULL"} {
      error "spares: the metal revision's tie cell u_csr.g_revision\[$bit\].u_tie_$side is missing"
    }
    dict set pair $side $inst
  }
  set high [dict get $pair high]
  set low [dict get $pair low]
  set loaded {}
  foreach inst [list $high $low] pin {H L} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend loaded $inst $net
    }
  }
  if {[llength $loaded] != 2} {
    error "spares: metal revision bit $bit is read from [expr {[llength $loaded] / 2}] of its tie cells, not one"
  }
  lassign $loaded driver net
  $net rename "u_csr.metal_revision\\\[$bit\\\]"
  lassign [$driver getLocation] x y
  $low setLocation $x $y
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  set_dont_touch [$high getName]
  set_dont_touch [$low getName]
  set_dont_touch [$net getName]
  lappend revision_cells [$high getName] [$low getName]
  puts [format "spares: metal revision bit %d on %s, net %s" $bit [[$driver getMaster] getName] [$net getName]]
}
