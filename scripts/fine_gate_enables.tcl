# Setup and hold of the fine clock gates' enables on the delivered ECO database, at SS with the
# sign-off extraction and 5% derates: worst of all, and from the reset synchronizers, the descriptor
# valid and the core request valids
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $sram_masters { read_lef $platform/lef/$master.lef }
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(ENABLES_LAYOUT)/7_eco.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
read_spef $::env(ENABLES_LAYOUT)/7_eco.spef
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# Every ICG outside the regional gates and the spare cells
set fine {}
foreach c [get_cells -hierarchical *] {
  set m [get_property $c ref_name]
  if {[regexp {^ICG} $m] && ![regexp {^(u_gate_|spare_)} [get_full_name $c]]} { lappend fine [get_full_name $c] }
}
puts "enables: [llength $fine] fine clock gates"
if {[llength $fine] == 0} {
  error "no fine clock gate in the database"
}
set pins [lmap c $fine {get_pins $c/ENA}]
foreach {label from} [list all "" reset [get_cells u_reset_sync*] desc [get_ports desc_valid] core [get_ports core*_req_valid]] {
  if {$from eq "" } {
    set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $from -to $pins -path_delay max -group_path_count 1 -unique_paths_to_endpoint]
  }
  foreach p $paths {
    puts [format "enables: %s, setup slack %.1f ps at %s" $label [get_property $p slack] [get_full_name [get_property $p endpoint]]]
  }
}
foreach p [find_timing_paths -to $pins -path_delay min -group_path_count 1] {
  puts [format "enables: all, hold slack %.1f ps at %s" [get_property $p slack] [get_full_name [get_property $p endpoint]]]
}
