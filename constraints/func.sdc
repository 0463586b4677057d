# Kasese-TSC functional mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# hclk
create_clock -name hclk -period 3333 [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan_mode low in functional operation, so the scan clock muxes
# u_scan_mux_clk and u_scan_mux_hclk pass clk and hclk to their roots.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low in functional operation, so every scan flop takes its
# functional input and every regional gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# set both budgets of one interface
proc set_port_budget {outside budget patterns} {
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# clk interfaces, from the mean clock arrival
set outside [at_mean_arrival clk]
set_port_budget $outside 455 mc_*
set_port_budget $outside 375 {core0_* core1_* core2_* core3_*}
set_port_budget $outside 415 desc_*
set_port_budget $outside 300 l2w_*

# hclk interface
set hclk_outside [at_mean_arrival hclk]
set_port_budget $hclk_outside 1500 ahb_*

# Give the scan ports the tester's budget on the clock of their chain, so that
# they count as constrained. Chains 0 to 30 hold the clk flops and chain 31 the
# hclk flops. The false paths below take the ports out of timing in this mode.
set clk_chain_ports {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend clk_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $outside 2000 $clk_chain_ports
set_port_budget $hclk_outside 2000 {scan_in[31] scan_out[31]}

# The AHB bridge sends each access to clk as a toggle with held address and data,
# and the hclk reset level and its acknowledge go the same way, through two-flop
# synchronizers. Bound the crossing to one clk period so the held data has
# settled before the synchronized toggle is seen.
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# Check no hold from hclk to clk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The answer toggle with its held read data, the interrupt and the reset level go
# back to hclk through two-flop synchronizers. Bound them the same way.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Check no hold from clk to hclk, because the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n and hresetn are asserted asynchronously and released through reset
# synchronizers. Bound their paths to one clk period.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# Check no removal or hold from the resets, because they are asynchronous.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# scan_en holds every chain off, so scan_in carries no function here. Shift
# mode times it against scan_clk.
set_false_path -from [get_ports scan_in*]
# scan_out carries no function while the chains are off. Shift mode times it.
set_false_path -to [get_ports scan_out*]
