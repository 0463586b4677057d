# Equivalence case synthesis

array set option {-out build/eqcheck_cases -top eq_gate_behind_gate -reset rst -clocks clk -min_bits 2 -input_delay 400 -gated {} -threads 4 -files {}}
array set option $argv
set out $option(-out)
file mkdir $out
puts "case: $option(-top), clocks $option(-clocks), gates from $option(-min_bits) bits, results in $out"

# libraries of the design's synthesis
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $lib_dir/$macro.lib
}
set record [open $out/liberty.txt w]
foreach library $libraries {
    read_liberty $library
    puts $record $library
}
close $record

# register and gating options of the design
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $option(-reset)
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits $option(-min_bits) -max_bits 16 {*}$option(-gated)
set_thread_count $option(-threads)

read_rtl -top $option(-top) {*}$option(-files)

# Put one clock on all clock ports, because the fill unit's gclk is clk behind the regional gate.
create_clock -name clk -period 833 [get_ports $option(-clocks)]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni [concat $option(-clocks) scan_clk scan_mode scan_en]} {
        lappend data_inputs $port
    }
}
set_input_delay -clock clk -max $option(-input_delay) $data_inputs
set_input_delay -clock clk -min 0 $data_inputs
set_output_delay -clock clk -max 300 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
foreach port {scan_mode scan_en} {
    if {[llength [get_ports -quiet $port]]} {
        set_case_analysis 0 [get_ports $port]
    }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]
set_layout_estimate -figures {latency 0 latency_growth 0}

# synthesize, keeping the stages for the check
synthesize -effort high -stages $out/stages
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist $out/$option(-top).v
puts "case: wrote $out/$option(-top).v"
