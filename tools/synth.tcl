# Kasese-TSC synthesis

array set option {-out build/synth -banks 8 -revision 0 -threads 8 -sdc constraints/func.sdc}
array set option $argv
set out $option(-out)
if {![string is integer -strict $option(-revision)] || $option(-revision) < 0 || $option(-revision) > 15} {
    error "synth: METAL_REVISION must be 0 to 15, the range of the 4-bit field"
}
file mkdir $out
puts "synth: DIR_BANKS = $option(-banks), METAL_REVISION = $option(-revision), $option(-threads) threads, results in $out"

# standard cells at the slow corner, RVT and LVT, ahead of the macros for their units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT} {
    lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAMs, typical view only
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $lib_dir/$macro.lib
}

# read them, and list them for the equivalence check
set record [open $out/liberty.txt w]
foreach library $libraries {
    read_liberty $library
    puts $record $library
}
close $record

# Bar the platform's congested cells and the scan flops, which layout swaps in.
# DFFHQx4 and DFFLQx4 are barred because they have no scan twin.
# FAx1 is barred because the layout tool's timing model writer undercounts a path
# that runs through its carry output into its sum (the arc CON to SN): the hand-off
# model of Release 1.4 gave desc_valid 1.01 ps more setup slack than flat timing
# (tests/cases/model_carry_sum.v, runs/cts_06.rst).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* SDF* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

# keep every register under its own name and polarity for the equivalence checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n hresetn}

# Gate the clocks of register groups that load on an enable, in every clk unit
# Each gate drives at most 16 registers directly, and its level replaces a leaf buffer level of the
# tree. Layout ties the test pin to scan_en. The ungated units and the AHB bridge are clocked through
# the idle window, so groups of 2 bits pay there; under the regional gates groups of fewer than 8 bits
# do not.
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 8 -max_bits 16 {g_dir* g_core* u_fill.* u_tracker.* g_life*}
set_clock_gating -cells ICGx2_ASAP7_75t_R -min_bits 2 -max_bits 16 {u_intake.* u_csr.* u_dir_xbar.* u_ahb_bridge.*}

set_thread_count $option(-threads)

# read the sources in the order of the file list
set files {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(#|//).*} $line {}]]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list
puts "synth: [llength $files] source files"
read_rtl -top kasese_tsc -parameter DIR_BANKS=$option(-banks) -parameter METAL_REVISION=$option(-revision) {*}$files

# Keep both tie cells of each metal revision bit, and the bit's net from its tie cell to the read
# multiplexer, so that a metal-only change can move the net to the other cell of the pair
set tie_cells {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend tie_cells u_csr.g_revision\[$bit\].u_tie_high u_csr.g_revision\[$bit\].u_tie_low
}
set_dont_touch $tie_cells

# constraints of the functional mode
read_sdc -read_dir /opt/signoff $option(-sdc)

# Count no clock tree above the regional gates. Before the tree the SDC's port
# budgets name only the clock, and an estimated tree would take its depth off
# every output budget, which sign-off counts from the mean arrival instead.
set_layout_estimate -figures {latency 0 latency_growth 0}

# synthesize, keeping the stages for eqcheck
puts "synth: synthesizing"
synthesize -effort high -stages $out/stages

# reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate -path_count 20 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/kasese_tsc.v
puts "synth: wrote $out/kasese_tsc.v"
