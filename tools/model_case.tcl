# Timing model writer case: the setup slack at input a of tests/cases/model_carry_sum.v, timed
# on the netlist and on the Liberty model that write_timing_model makes of it, at the slow corner
#
#   laypnr -exit tools/model_case.tcl   (with MODEL_CASE_DIR set to a build folder)
#
# Prints one line a transition with both slacks and the model's gap; the gap is positive where the
# model is optimistic. The run fails if either timing finds no path.

source [file join [file dirname [info script]] .. flow settings.tcl]
set case [file normalize [file join [file dirname [info script]] .. tests cases model_carry_sum.v]]
set work $::env(MODEL_CASE_DIR)
file mkdir $work

proc case_constraints {} {
  create_clock -name clk -period 833 [get_ports clk]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_input_delay 0 -clock clk [get_ports a]
}

proc setup_slacks {} {
  set slacks {}
  foreach transition {rise fall} {
    set paths [find_timing_paths -${transition}_from [get_ports a] -path_delay max]
    if {[llength $paths] == 0} {
      error "no $transition path from a"
    }
    dict set slacks $transition [get_property [lindex $paths 0] slack]
  }
  return $slacks
}

switch $::env(MODEL_CASE_PART) {
  netlist {
    foreach lib $slow_libs {
      read_liberty $lib
    }
    read_verilog $case
    link_design model_carry_sum
    case_constraints
    report_checks -rise_from [get_ports a] -path_delay max -digits 3 -fields {slew cap}
    set channel [open $work/netlist.txt w]
    puts $channel [setup_slacks]
    close $channel
    write_timing_model -library_name model_carry_sum -cell_name model_carry_sum $work/model_carry_sum.lib
  }
  model {
    read_liberty $work/model_carry_sum.lib
    set channel [open $work/top.v w]
    puts $channel "module top (clk, a, q, c); input clk; input a; output q; output c;"
    puts $channel "  model_carry_sum u_case (.clk(clk), .a(a), .q(q), .c(c)); endmodule"
    close $channel
    read_verilog $work/top.v
    link_design top
    case_constraints
    set channel [open $work/netlist.txt]
    set netlist [read $channel]
    close $channel
    set model [setup_slacks]
    foreach transition {rise fall} {
      puts [format "model_case: a %s, setup slack %.3f ps on the netlist, %.3f ps on the model, gap %+.3f ps" \
        $transition [dict get $netlist $transition] [dict get $model $transition] \
        [expr {[dict get $model $transition] - [dict get $netlist $transition]}]]
    }
  }
}
