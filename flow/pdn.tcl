# Power grid

source [file join [file dirname [info script]] kit.tcl]
load_stage 2_scan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_strap {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# Build the core grid from the rails up to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_strap core M5 $strap_m5
add_strap core M8 $strap_m8
add_strap core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the cuts of the M5 to M8 stacks 46 nm apart, since the default V6 arrays stand 34 nm apart and
# the deck wants 45. V8 arrays need a 114 nm pitch for the same reason.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins with M5 straps across each macro
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -voltage_domains CORE
add_strap sram M5 $sram_strap_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.078

pdngen -failed_via_report $results/3_pdn_failed_vias.txt

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
