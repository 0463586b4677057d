`verilator_config

// The layout flow stitches the scan chains, so scan_in has no load in RTL.
lint_off -rule UNUSEDSIGNAL -file "*rtl/kasese_tsc.sv" -match "*'scan_in'*"

// slice_place adds in 12 bits and keeps 11, so the carry is dropped.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tsc_pkg.sv" -match "*'sum'*"

// Package sizes are shared by all units and not every unit uses every size.
lint_off -rule UNUSEDPARAM -file "*rtl/tsc_pkg.sv"

// A fill and a writeback completion both end the busy state, so a directory
// bank does not read the write bit of the completion bus.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tsc_dir_bank.sv" -match "*'completion'*"

// Each metal revision bit reads one cell of its tie pair; the other is the spare
// that a metal-only change moves the bit's net to.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tsc_csr.sv" -match "*'tie_high'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tsc_csr.sv" -match "*'tie_low'*"

// Only the hclk bridge reads the first stage of its reset synchronizer.
lint_off -rule PINCONNECTEMPTY -file "*rtl/kasese_tsc.sv" -match "*'rst_first'*"
