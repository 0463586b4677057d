# Metal-only change

source [file join [file dirname [info script]] kit.tcl]

# Load the released routed database
read_kit_libraries
read_db $::env(METAL_START)
read_timing_setup
set block [ord::get_db_block]
set revision $::env(METAL_CHANGE_REVISION)
set changed {}

# Count the spare cells that the released database keeps dont_touch
set spares 0
set kept 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_r[0-9]+c[0-9]+_} [$inst getName]]} {
    incr spares
    if {[$inst isDoNotTouch]} {
      incr kept
    }
  }
}
puts "metal: $kept of $spares spare cells dont_touch"

# Move each metal revision bit's net to the tie cell of its new value
# The cell that gives up the bit takes the other cell's open net, as synthesis of the new revision
# leaves it.
for {set bit 0} {$bit < 4} {incr bit} {
  set high [$block findInst "u_csr.g_revision\\\[$bit\\\].u_tie_high"]
  set low [$block findInst "u_csr.g_revision\\\[$bit\\\].u_tie_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "metal: metal revision bit $bit has no tie pair"
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  if {($revision >> $bit) & 1} {
    set to $high_pin
    set from $low_pin
  } else {
    set to $low_pin
    set from $high_pin
  }
  set net "NULL"
  foreach pin [list $high_pin $low_pin] {
    if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
      set net [$pin getNet]
    }
  }
  if {$net eq "NULL"} {
    error "metal: neither tie cell of metal revision bit $bit drives a load"
  }
  if {[$to getNet] eq $net} {
    puts "metal: revision bit $bit stays on [[[$to getInst] getMaster] getName]"
    continue
  }
  if {[$from getNet] ne $net} {
    error "metal: the net of metal revision bit $bit is on neither cell of its pair"
  }
  set open [$to getNet]
  unset_dont_touch [list [$high getName] [$low getName]]
  unset_dont_touch [$net getName]
  $from disconnect
  $to disconnect
  $to connect $net
  if {$open ne "NULL"} {
    $from connect $open
    lappend changed $open
  }
  lappend changed $net
  set_dont_touch [list [$high getName] [$low getName]]
  set_dont_touch [$net getName]
  puts "metal: revision bit $bit moved to [[[$to getInst] getMaster] getName]"
}

# Wire a spare inverter and a spare flop into a net pair that nothing else reads
# The flop's clock stays tied low, so the pair exercises the spares' wiring and holds no state.
set cluster $::env(METAL_CHANGE_CLUSTER)
set inverter [$block findInst ${cluster}_inv_a]
set flop [$block findInst ${cluster}_flop_a]
if {$inverter eq "NULL" || $flop eq "NULL"} {
  error "metal: cluster $cluster has no spare inverter or flop"
}
set low [[$inverter findITerm A] getNet]
lappend changed $low
unset_dont_touch [list [$inverter getName] [$flop getName]]
unset_dont_touch [$low getName]
foreach {name driver load} [list ${cluster}_scratch_d [$inverter findITerm Y] [$flop findITerm D] \
                              ${cluster}_scratch_q [$flop findITerm QN] [$inverter findITerm A]] {
  if {[$driver getNet] ne "NULL"} {
    error "metal: [[$driver getInst] getName] already drives a net"
  }
  set net [odb::dbNet_create $block $name]
  $load disconnect
  $driver connect $net
  $load connect $net
  lappend changed $net
}
set_dont_touch [list [$inverter getName] [$flop getName]]
set_dont_touch [$low getName]
puts "metal: $cluster inv_a and flop_a wired into ${cluster}_scratch_d and ${cluster}_scratch_q"

# Route the changed nets again
global_route -start_incremental
foreach net [lsort -unique $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $results/8_metal_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set markers [regexp -all {violation type} [read $channel]]
close $channel
puts "metal: [llength [lsort -unique $changed]] nets routed again: [join [lsort [lmap net [lsort -unique $changed] {$net getName}]] { }]"
puts "metal: $markers router markers"

# Save the changed database
write_db $results/8_metal.odb
write_def $results/8_metal.def
if {$markers > 0} {
  exit 1
}
