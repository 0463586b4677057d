# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc registers_of {clock} {
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    lappend found [sta::sta_to_db_inst $cell]
  }
  return $found
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Remove the tie and buffers that drove a scan output in the RTL
proc remove_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

# Find the domain's register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[info exists ::clock_of([$driver getName])] || [regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set iterm [$driver findITerm A]
  }
  return ""
}

# Group the registers and the scan flops by clock domain
set domains {clk 31 hclk 1}
foreach {clock count} $domains {
  foreach inst [registers_of $clock] {
    set name [$inst getName]
    if {[info exists clock_of($name)]} {
      error "$name is clocked by both $clock_of($name) and $clock"
    }
    set clock_of($name) $clock
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set domain_of($name) $clock
    }
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![info exists domain_of([$inst getName])]} {
    puts "scan_stitch: [$inst getName] is on neither clk nor hclk"
    incr unclocked
  }
  if {[string match SDFL* [[$inst getMaster] getName]]} {
    error "[$inst getName] is a falling-edge flop, and the chains take rising-edge flops only"
  }
}
if {$unclocked > 0} {
  error "$unclocked scan flops have no functional clock"
}

# Mark first synchronizer stages, which never end a chain
foreach name [array names domain_of] {
  set inst [$block findInst $name]
  set source [driving_register [$inst findITerm D]]
  if {$source ne ""} {
    set source_name [$source getName]
    if {![info exists clock_of($source_name)] || $clock_of($source_name) ne $domain_of($name)} {
      set first_stage($name) 1
    }
  }
}
puts "scan_stitch: [array size first_stage] first synchronizer stages, none at the end of a chain: [lsort [string map {\\ {}} [array names first_stage]]]"

# Cut each domain into bands of equal count from south to north
# Each chain runs east along the lower half of its band and back west along the upper half, so both
# ends lie near the scan ports on the west edge.
set chain 0
set lengths {}
set listing [open $results/4_scan_chains.txt w]
foreach {clock count} $domains {
  set flops {}
  foreach name [array names domain_of] {
    if {$domain_of($name) eq $clock} {
      set box [[$block findInst $name] getBBox]
      lappend flops [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 2 $flops]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $members $half end]]]
    set names {}
    foreach member $order {
      lappend names [lindex $member 0]
    }
    set end [expr {[llength $names] - 1}]
    for {set position $end} {$position > 0 && [info exists first_stage([lindex $names $position])]} {incr position -1} {}
    if {$position != $end} {
      set names [concat [lrange $names 0 [expr {$position - 1}]] [lrange $names [expr {$position + 1}] end] [list [lindex $names $position]]]
    }
    if {[info exists first_stage([lindex $names end])]} {
      error "chain $chain holds first synchronizer stages only"
    }

    # Wire scan_in through the chain to scan_out
    set previous [port_net "scan_in\[$chain\]"]
    foreach name $names {
      set inst [$block findInst $name]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      remove_unloaded $old_net
    }
    $out_port connect $previous
    lappend lengths [llength $names]

    # List the chain from scan_in to scan_out for the shift test
    puts $listing "chain $chain $clock [llength $names]"
    foreach name $names {
      puts $listing "  [string map {\\ {}} $name]"
    }
    incr chain
  }
}
close $listing
puts "scan_stitch: $chain chains, lengths $lengths (4_scan_chains.txt)"
