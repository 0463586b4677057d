# Kasese-TSC scan shift mode

source /opt/signoff/sdc.tcl

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold scan_mode high in shift, so the scan clock muxes u_scan_mux_clk and
# u_scan_mux_hclk put scan_clk on both roots and every flop shifts on it.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high in shift, so every scan flop takes its scan input and every
# regional gate stays open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# collect the tester's ports
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {clk hclk rst_n hresetn}} {
        lappend tester_inputs $port
    }
}

# tester budget, from the mean clock arrival
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# rst_n and hresetn stay asynchronous in shift and are released through the
# reset synchronizers. Bound their paths to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Check no removal or hold from the resets, because they are asynchronous.
set_false_path -hold -from [get_ports {rst_n hresetn}]
