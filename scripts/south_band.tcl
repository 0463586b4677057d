# South band congestion

source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(SOUTH_BAND_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the global route's gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "[file tail $::env(SOUTH_BAND_ODB)] holds no gcell grid, so it has no global route"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set band_top [expr {[$die yMin] + round($::env(SOUTH_BAND_DEPTH) * $dbu)}]
set band_rows 0
foreach y $ys {
  if {$y < $band_top} {
    incr band_rows
  }
}
puts [format "south_band: grid %d x %d gcells of %.3f um, band rows 0 to %d below %.3f um" \
  [llength $xs] [llength $ys] [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}] [expr {$band_rows - 1}] \
  [expr {$band_top / double($dbu)}]]

# List the signal layers by routing level
lassign [split $signal_layers -] lowest highest
set levels [list [[$tech findLayer $lowest] getRoutingLevel] [[$tech findLayer $highest] getRoutingLevel]]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= [lindex $levels 0] && $level <= [lindex $levels 1]} {
    lappend layers $layer
  }
}

# Sum capacity and usage of each layer in the band, and count the gcells over capacity there and in the die
# The usage holds what the router reserves, blockages and the layer adjustments included, so usage
# over capacity is the router's own overflow.
foreach layer $layers {
  set name [$layer getName]
  set capacity 0
  set usage 0
  set full 0
  set over 0
  set worst 0
  set die_over 0
  for {set row 0} {$row < [llength $ys]} {incr row} {
    for {set column 0} {$column < [llength $xs]} {incr column} {
      set cell_capacity [expr {int([$grid getCapacity $layer $column $row])}]
      set cell_usage [expr {int([$grid getUsage $layer $column $row])}]
      if {$cell_usage > $cell_capacity} {
        incr die_over
      }
      if {$row >= $band_rows} {
        continue
      }
      incr capacity $cell_capacity
      incr usage $cell_usage
      if {$cell_usage >= $cell_capacity && $cell_capacity > 0} {
        incr full
      }
      if {$cell_usage > $cell_capacity} {
        incr over
        set worst [expr {max($worst, $cell_usage - $cell_capacity)}]
        if {$over <= 20} {
          puts [format "south_band: over %s at %.3f %.3f um, usage %d of %d" $name \
            [expr {[lindex $xs $column] / double($dbu)}] [expr {[lindex $ys $row] / double($dbu)}] $cell_usage $cell_capacity]
        }
      }
    }
  }
  puts "south_band: layer $name gcells [expr {$band_rows * [llength $xs]}] capacity $capacity usage $usage full $full over $over worst $worst die_over $die_over"
}
puts "south_band: done"
