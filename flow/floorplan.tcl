# Floorplan

source [file join [file dirname [info script]] kit.tcl]

# Read the netlist
read_kit_lefs
read_kit_libraries
read_verilog $::env(FLOW_NETLIST)
link_design kasese_tsc
read_timing_setup

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set row_site [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set row_height [expr {[$row_site getHeight] / double($dbu)}]
set site_width [expr {[$row_site getWidth] / double($dbu)}]

# Sum the cell and SRAM areas
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Fix the outline that the RTL freeze set, so that a later RTL change moves the utilization and not
# the die. The core lies a margin inside the die on every side; its height is 59 steps of 2.16 um
# (8 rows), so that its edges lie on both the row grid and the M4 track grid and SRAMs flush with the
# north edge keep their pins on track, and its width is a whole number of sites.
set grid_step [expr {8 * $row_height}]
set core_width $fixed_core_width
set core_height $fixed_core_height
if {abs($core_height / $grid_step - round($core_height / $grid_step)) > 1e-6 ||
    abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "floorplan: the fixed core $core_width x $core_height um is off the row or site grid"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $sram_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

proc track_positions {layer direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$direction eq "x"} {
    set pattern [$grid getGridPatternX 0]
  } else {
    set pattern [$grid getGridPatternY 0]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[lindex $pattern 0] / double($dbu)}] [expr {[lindex $pattern 2] / double($dbu)}]]
}

proc snap_to_track {value track} {
  lassign $track origin step
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

# Pin order, west to east on the south edge and south to north on the west edge
# Each name is a port, and a bus's bits follow in ascending order. clk stands alone in its gap.
set pin_order {
  bottom {
    mc_req_valid mc_req_ready mc_req_write mc_req_tensor mc_req_slice mc_req_l2_slice mc_req_entry
    mc_fill_valid mc_fill_ready mc_fill_entry mc_fill_beat mc_fill_data
    mc_done_valid mc_done_ready mc_done_entry mc_flush_valid mc_flush_ready
    core0_req_valid core0_req_ready core0_req_data core0_rsp_valid core0_rsp_ready core0_rsp_tag
    core0_rsp_hit core0_rsp_slice core0_fill_valid core0_fill_ready core0_fill_tensor core0_fill_slice
    core0_fill_beat core0_fill_data
    core1_req_valid core1_req_ready core1_req_data core1_rsp_valid core1_rsp_ready core1_rsp_tag
    core1_rsp_hit core1_rsp_slice core1_fill_valid core1_fill_ready core1_fill_tensor core1_fill_slice
    core1_fill_beat core1_fill_data
    clk
    core2_req_valid core2_req_ready core2_req_data core2_rsp_valid core2_rsp_ready core2_rsp_tag
    core2_rsp_hit core2_rsp_slice core2_fill_valid core2_fill_ready core2_fill_tensor core2_fill_slice
    core2_fill_beat core2_fill_data
    core3_req_valid core3_req_ready core3_req_data core3_rsp_valid core3_rsp_ready core3_rsp_tag
    core3_rsp_hit core3_rsp_slice core3_fill_valid core3_fill_ready core3_fill_tensor core3_fill_slice
    core3_fill_beat core3_fill_data
    desc_valid desc_ready desc_data
    l2w_valid l2w_ready l2w_addr l2w_data
  }
  left {
    rst_n
    hclk hresetn ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
    ahb_hreadyout ahb_hrdata ahb_hresp ahb_irq
    scan_clk scan_mode scan_en scan_in scan_out
  }
}

# Expand the list into port bits
set bits [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set base $name
  set bit -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
  dict lappend bits $base [list $bit $name]
}
foreach {edge names} $pin_order {
  set ports($edge) {}
  foreach base $names {
    if {![dict exists $bits $base]} {
      error "pin order names $base, which is no port"
    }
    foreach member [lsort -integer -index 0 [dict get $bits $base]] {
      lappend ports($edge) [lindex $member 1]
    }
    dict unset bits $base
  }
}
if {[dict size $bits] > 0} {
  error "ports missing from the pin order: [dict keys $bits]"
}

# Lay out pin slots eastward on the south edge
# M5 slots under a core M5 strap are skipped, so that every pin can leave northward on its own track.
proc south_slots {count start} {
  set slots {}
  foreach {layer per_um} $::south_pins_per_um {
    set track [track_positions $layer x]
    set pitch [expr {1.0 / $per_um}]
    set found 0
    for {set k 0} {$found < $count} {incr k} {
      set x [snap_to_track [expr {$start + (0.5 + $k) * $pitch}] $track]
      if {$layer eq "M5" && [under_m5_strap $x]} {
        continue
      }
      lappend slots [list $x $layer]
      incr found
    }
  }
  return [lrange [lsort -real -index 0 $slots] 0 [expr {$count - 1}]]
}

proc under_m5_strap {x} {
  set width [dict get $::strap_m5 width]
  set pitch [dict get $::strap_m5 pitch]
  set offset [dict get $::strap_m5 offset]
  set clearance [expr {$width / 2 + 0.072}]
  foreach net_offset [list 0 [expr {$pitch / 2}]] {
    set first [expr {$::core_lx + $offset + $net_offset}]
    set nearest [expr {$first + round(($x - $first) / $pitch) * $pitch}]
    if {abs($x - $nearest) < $clearance} {
      return 1
    }
  }
  return 0
}

proc south_layout {start west_count east_count} {
  set west [south_slots $west_count $start]
  set east_start [expr {[lindex $west end 0] + $::clock_gap - 0.5 / [lindex $::south_pins_per_um 1]}]
  set east [south_slots $east_count $east_start]
  return [list $west $east]
}

# Centre the span on the edge, and raise the density in steps of 2 % where the nominal one needs
# more than the core's width
set clock_index [lsearch -exact $ports(bottom) clk]
set west_count $clock_index
set east_count [expr {[llength $ports(bottom)] - $clock_index - 1}]
set nominal_pins_per_um $south_pins_per_um
for {set scale 1.0} {$scale < 1.3} {set scale [expr {$scale * 1.02}]} {
  set south_pins_per_um {}
  foreach {layer density} $nominal_pins_per_um {
    lappend south_pins_per_um $layer [expr {$density * $scale}]
  }
  set start $core_lx
  for {set pass 0} {$pass < 2} {incr pass} {
    lassign [south_layout $start $west_count $east_count] west east
    set span [expr {[lindex $east end 0] - [lindex $west 0 0]}]
    set start [expr {$start + ($die_width - $span) / 2 - [lindex $west 0 0]}]
  }
  lassign [south_layout $start $west_count $east_count] west east
  if {[lindex $west 0 0] >= $core_lx && [lindex $east end 0] <= $core_ux} {
    break
  }
}
if {[lindex $west 0 0] < $core_lx || [lindex $east end 0] > $core_ux} {
  error "the south pins do not fit on the core's width at 30 % over their nominal density"
}

# Place the south pins and the clock
# The pins are pushed inside the die, since a pin centred on the edge reaches 35 to 42 nm past the
# outline in the abstract and the GDS.
set clock_x [snap_to_track [expr {([lindex $west end 0] + [lindex $east 0 0]) / 2}] [track_positions M7 x]]
foreach name [lreplace $ports(bottom) $clock_index $clock_index] position [concat $west $east] {
  lassign $position x layer
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  set pin_x($name) $x
}
place_pin -pin_name clk -layer M7 -location [list $clock_x 0] -force_to_die_boundary
puts [format "floorplan: %d south pins from %.2f to %.2f um at %s pins a micron, clk at %.2f um, %.2f um west of the middle" \
  [llength $ports(bottom)] [lindex $west 0 0] [lindex $east end 0] $south_pins_per_um $clock_x [expr {$die_width / 2 - $clock_x}]]

proc group_span {pattern} {
  set xs {}
  foreach name $::ports(bottom) {
    if {[string match $pattern $name]} {
      lappend xs $::pin_x($name)
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Find the SRAMs by master, in the order of their bank numbers
proc srams_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Check the count of each kind, with 8 or 4 directory banks
foreach {master counts} {fakeram_256x64 {8 4} fakeregfile_128x64 4 fakeregfile_64x64 4} {
  if {[llength [srams_of $master]] ni $counts} {
    error "found [llength [srams_of $master]] SRAMs of $master, not [join $counts { or }]"
  }
}

proc place_pair {west east x y channel} {
  set width [expr {[[[[ord::get_db_block] findInst $west] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
  return [expr {$x + 2 * $width + $channel}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# Keep a group flush with the core edge where the gap would hold rows too short for taps
proc group_x {centre width} {
  set x [snap_down [expr {$centre - $width / 2}] $::core_lx $::site_width]
  set x [expr {max($x, $::core_lx)}]
  set x [expr {min($x, $::core_ux - $width)}]
  if {$x - $::core_lx < $::min_row_width + $::macro_halo} {
    set x $::core_lx
  }
  if {$::core_ux - ($x + $width) < $::min_row_width + $::macro_halo} {
    set x [expr {$::core_ux - $width}]
  }
  return $x
}

# Place the directory SRAMs along the north edge
# Mirrored pairs, pins facing a channel that holds both banks' logic; pairs meet back to back.
set directory [srams_of fakeram_256x64]
set pairs [expr {[llength $directory] / 2}]
set ram_width [expr {[[[$block findInst [lindex $directory 0]] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[$block findInst [lindex $directory 0]] getMaster] getHeight] / double($dbu)}]
set pair_width [expr {$core_width / $pairs}]
set ram_y [expr {$core_uy - $ram_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [snap_down [expr {$core_lx + $pair * $pair_width}] $core_lx $site_width]
  set next [expr {$pair == $pairs - 1 ? $core_ux : [snap_down [expr {$core_lx + ($pair + 1) * $pair_width}] $core_lx $site_width]}]
  set channel [expr {$next - $x - 2 * $ram_width}]
  place_pair [lindex $directory [expr {2 * $pair}]] [lindex $directory [expr {2 * $pair + 1}]] $x $ram_y $channel
}
puts [format "floorplan: directory channel %.2f um" $channel]

# Narrow channels keep the smallest row that still gets a tap
# The row must hold that width besides its two end caps, and each halo edge is rounded outward to a site.
set tap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set small_channel [expr {ceil(($min_row_width + 2 * $macro_halo + 2 * $tap_width) / $site_width + 2) * $site_width}]

# Place the fill buffer near the south edge between the memory-controller and core 0 pins
set fill [srams_of fakeregfile_64x64]
set fill_width [expr {[[[$block findInst [lindex $fill 0]] getMaster] getWidth] / double($dbu)}]
set fill_group [expr {4 * $fill_width + 2 * $small_channel}]
set fill_centre [expr {([lindex [group_span mc_*] 1] + [lindex [group_span core0_*] 0]) / 2}]
set x [group_x $fill_centre $fill_group]
set fill_y [expr {$core_ly + $south_band}]
set x [place_pair [lindex $fill 0] [lindex $fill 1] $x $fill_y $small_channel]
place_pair [lindex $fill 2] [lindex $fill 3] $x $fill_y $small_channel

# Place the lifetime SRAMs south of centre, over the core 2, core 3 and descriptor pins
set lifetime [srams_of fakeregfile_128x64]
set life_width [expr {[[[$block findInst [lindex $lifetime 0]] getMaster] getWidth] / double($dbu)}]
set life_height [expr {[[[$block findInst [lindex $lifetime 0]] getMaster] getHeight] / double($dbu)}]
set life_group [expr {4 * $life_width + 2 * $small_channel}]
set life_centre [expr {([lindex [group_span core2_*] 0] + [lindex [group_span desc_*] 1]) / 2}]
set x [group_x $life_centre $life_group]
set life_y [snap_down [expr {($core_ly + $core_uy) / 2 - $life_height}] $core_ly $grid_step]
set x [place_pair [lindex $lifetime 0] [lindex $lifetime 1] $x $life_y $small_channel]
place_pair [lindex $lifetime 2] [lindex $lifetime 3] $x $life_y $small_channel

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Place the west pins in the longest stretch that no flush SRAM covers
set covered {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] / double($dbu) - $core_lx < $min_row_width} {
    lappend covered [list [expr {[[$inst getBBox] yMin] / double($dbu) - $macro_halo}] \
      [expr {[[$inst getBBox] yMax] / double($dbu) + $macro_halo}]]
  }
}
set free_from $core_ly
set best {0 0}
foreach span [concat [lsort -real -index 0 $covered] [list [list $core_uy $core_uy]]] {
  lassign $span low high
  if {$low - $free_from > [lindex $best 1] - [lindex $best 0]} {
    set best [list $free_from $low]
  }
  set free_from [expr {max($free_from, $high)}]
}
set west_count [llength $ports(left)]
set per_um 0
foreach {layer density} $west_pins_per_um {
  set per_um [expr {$per_um + $density}]
}
set west_length [expr {double($west_count) / $per_um}]
if {$west_length > [lindex $best 1] - [lindex $best 0]} {
  error "the west pins need [format %.1f $west_length] um and the longest free stretch is [format %.1f [expr {[lindex $best 1] - [lindex $best 0]}]] um"
}
set west_start [expr {([lindex $best 0] + [lindex $best 1] - $west_length) / 2}]
set west_layers {}
foreach {layer density} $west_pins_per_um {
  lappend west_layers $layer
}
set index 0
foreach name $ports(left) {
  set layer [lindex $west_layers [expr {$index % [llength $west_layers]}]]
  set y [snap_to_track [expr {$west_start + ($index + 0.5) / $per_um}] [track_positions $layer y]]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}
puts [format "floorplan: %d west pins from %.2f to %.2f um" $west_count $west_start [expr {$west_start + $west_length}]]

# Cut rows around the SRAMs and add taps
# Row pieces under the tap rule's width are dropped, so that no cell lands in an untapped sliver.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

save_stage 1_floorplan
