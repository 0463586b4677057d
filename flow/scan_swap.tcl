# Scan flop swap

source [file join [file dirname [info script]] kit.tcl]
load_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "port scan_en drives no net"
}

# Swap each plain flop for its scan twin
# The twin keeps the flop's QN and polarity. SI takes the flop's own D, so the netlist works whatever
# scan_en holds until the chains are stitched.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm D] connect $data
    [$scan findITerm SI] connect $data
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm CLK] connect $clock
    if {$output ne "NULL"} {
      [$scan findITerm QN] connect $output
    }
    incr swapped
  } elseif {[regexp {^DFFASR} $master_name]} {
    lappend plain $name
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    error "$name is a $master_name, which has no scan twin"
  }
}

# Open the fine clock gates in shift
# Synthesis ties the test pin of the gates it infers low. In shift their enables are arbitrary,
# so their registers would miss shift edges unless scan_en opens them, as it opens the regional gates.
set opened 0
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && ![regexp {^u_gate_} [$inst getName]]} {
    set test [$inst findITerm SE]
    $test disconnect
    $test connect $scan_enable
    incr opened
  }
}
puts "scan_swap: $opened fine clock gates opened by scan_en"

# List the reset synchronizers' flops, which keep their asynchronous reset
set report [open $results/2_scan_plain.txt w]
foreach name [lsort $plain] {
  puts $report [string map {\\ ""} $name]
}
close $report
puts "scan_swap: $swapped flops swapped, [llength $plain] asynchronous-reset flops left plain (2_scan_plain.txt)"

save_stage 2_scan
