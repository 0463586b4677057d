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

# Step from M5 to M8 on M6 and M7 straps
# A via stack from M5 to M8 leaves an M6 pad as tall as the M8 strap, and M6 may be at most 640 nm
# tall. Each 0.288 um M6 strap takes seven M6 tracks, so one of each net every 10.8 um leaves 92% of
# M6, the only horizontal layer over the SRAMs. The M6 straps lie under the M8 straps and the M7
# straps over every other pair of M5 straps, so the vias of each crossing stand in one column.
set strap_m6 [dict replace $strap_m8 width 0.288]
set strap_m7 {width 0.544 pitch 10.8}
dict set strap_m7 offset [dict get $strap_m5 offset]
dict set strap_m7 spacing [expr {[dict get $strap_m5 pitch] / 2 - [dict get $strap_m7 width]}]

# Build the core grid from the rails up to the M9 pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_strap core M5 $strap_m5
add_strap core M6 $strap_m6
add_pdn_stripe -grid core -layer M7 -width [dict get $strap_m7 width] -pitch [dict get $strap_m7 pitch] \
  -offset [dict get $strap_m7 offset] -spacing [dict get $strap_m7 spacing]
add_strap core M8 $strap_m8
add_strap core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# Space the V6 cuts 46 nm apart, since the default arrays stand 34 nm apart and the deck wants 45.
# V8 arrays need a 114 nm pitch, without which sign-off finds the GDS's V8 cuts unlike the database's.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAMs' M4 supply pins with M5 straps across each macro, and lift them on M7 straps
# The fill buffer's SRAMs draw 7.7 mW each at sign-off, and without M7 straps of their own their
# current ran along M6 for up to 10 um to a core M7 strap. Narrow M7 straps every 2.16 um cut that
# run to 2 um and cost only M7 tracks, which are spare over the SRAMs.
set sram_strap_m7 {width 0.288 pitch 4.32 offset 1.08}
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -voltage_domains CORE
add_strap sram M5 $sram_strap_m5
add_strap sram M7 $sram_strap_m7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M7 M8}

# Join the M6 and M7 straps over the SRAMs by rows of bar cuts 78 nm apart
# Where two 0.288 um straps cross, the via rule puts one bar cut across the crossing in each row.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.322 0.078}

pdngen -failed_via_report $results/3_pdn_failed_vias.txt

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
