# Spare cells against repair

source [file join [file dirname [info script]] .. flow kit.tcl]

# Load the delivered database
read_kit_libraries
read_db $::env(KEEP_DB)
read_timing_setup
estimate_parasitics -placement
set block [ord::get_db_block]

# List every spare cell and the revision tie pairs with their masters
set pattern {^(spare_r[0-9]+c[0-9]+_|u_csr\.g_revision\[[0-9]+\]\.u_tie_)}
set before [dict create]
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}
if {[dict size $before] == 0} {
  puts "spare_keep: FAIL no spare cell in $::env(KEEP_DB)"
  exit 1
}
puts "spare_keep: [dict size $before] spare and revision tie cells before repair"

# Lift dont_touch from the cells of the bad case
if {[info exists ::env(KEEP_UNMARK)] && $::env(KEEP_UNMARK) ne ""} {
  set unmarked [dict keys $before "$::env(KEEP_UNMARK)*"]
  if {[llength $unmarked] == 0} {
    puts "spare_keep: FAIL no cell matches $::env(KEEP_UNMARK)"
    exit 1
  }
  unset_dont_touch $unmarked
  set nets {}
  foreach net [$block getNets] {
    if {[string match "$::env(KEEP_UNMARK)*" [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
  puts "spare_keep: dont_touch lifted from [llength $unmarked] cells and [llength $nets] nets of $::env(KEEP_UNMARK)"
}

# Try to resize one spare inverter by hand
set inverter [lindex [dict keys $before "spare_r*_inv_a"] 0]
set refused [catch {replace_cell $inverter INVx2_ASAP7_75t_R} message]
puts "spare_keep: replace_cell $inverter refused $refused ([string trim $message])"

# Remove buffers throughout the design, then every unused cell, then repair as the flow does
remove_buffers
puts "spare_keep: remove_buffers ran on the whole design"
eliminate_dead_logic
puts "spare_keep: eliminate_dead_logic ran"
repair_design
puts "spare_keep: repair_design ran"

# Name spare buffers to remove_buffers in the bad case
# Buffers that are named are removed whether dont_touch or not.
if {[info exists ::env(KEEP_NAME)] && $::env(KEEP_NAME) ne ""} {
  set named [dict keys $before "$::env(KEEP_NAME)*"]
  remove_buffers {*}$named
  puts "spare_keep: remove_buffers ran on [llength $named] cells named $::env(KEEP_NAME)"
}

# Compare the spare cells after the attempts
set missing {}
set changed {}
dict for {name master} $before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend missing $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    lappend changed "$name $master -> [[$inst getMaster] getName]"
  }
}
if {[llength $missing] || [llength $changed]} {
  puts "spare_keep: FAIL [llength $missing] spare cells removed, [llength $changed] resized"
  foreach name [lrange $missing 0 19] {
    puts "spare_keep:   removed $name"
  }
  foreach line [lrange $changed 0 9] {
    puts "spare_keep:   resized $line"
  }
  exit 1
}
puts "spare_keep: PASS all [dict size $before] spare and revision tie cells kept with their masters"
