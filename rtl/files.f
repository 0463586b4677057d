// Synthesis sources in compile order; the SRAM and cell models in rtl/macros are for simulation only
rtl/tsc_pkg.sv
rtl/tsc_sram_256x64.sv
rtl/tsc_sram_tp128x64.sv
rtl/tsc_sram_tp64x64.sv
rtl/tsc_clock_gate.sv
rtl/tsc_clock_mux.sv
rtl/tsc_sync.sv
rtl/tsc_reset_sync.sv
rtl/tsc_dir_bank.sv
rtl/tsc_dir_xbar.sv
rtl/tsc_life_bank.sv
rtl/tsc_intake.sv
rtl/tsc_tracker.sv
rtl/tsc_fill.sv
rtl/tsc_core_port.sv
rtl/tsc_csr.sv
rtl/tsc_ahb_bridge.sv
rtl/kasese_tsc.sv
