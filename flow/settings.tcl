# Layout settings

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set sram_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set slow_libs {}
foreach vt {RVT LVT} {
  foreach group {AO_*_SS_nldm_211120.lib.gz INVBUF_*_SS_nldm_220122.lib.gz OA_*_SS_nldm_211120.lib.gz \
                 SIMPLE_*_SS_nldm_211120.lib.gz SEQ_*_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[string map [list * $vt] $group]
  }
}
foreach master $sram_masters {
  lappend slow_libs $platform/lib/NLDM/$master.lib
}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# Threads, 8 for every release build, since results repeat only at one count; trials may set
# FLOW_THREADS, and every stage's log names the count it ran at
set threads 8
if {[info exists ::env(FLOW_THREADS)]} {
  set threads $::env(FLOW_THREADS)
}

# Keep the platform's bar on the thin cells, and bar the flops that have no scan twin. Keep the
# full adder FAx1 out as synthesis does, since the hand-off timing model undercounts its carry to
# sum arc.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1_ASAP7* DFFHQx4_* DFFLQx4_*}

# floorplan
# The margin and halo are 8 rows, a step that lies on both the row grid and the M4 track grid. The
# halo leaves the SRAM pins free for the router, and hold buffers stand just outside it.
# The outline is fixed at the RTL freeze of Release 1.3: a core of 246.24 x 120.96 um in a die of
# 250.56 x 125.28 um (31,390 um2), twice as wide as tall, sized at 62% starting utilization from the
# gated netlist (doc/floorplan.rst).
set fixed_core_width 246.24
set fixed_core_height 120.96
set core_margin 2.16
set macro_halo 2.16
set min_row_width 14.0

# Keep 40 rows under the fill buffer for the memory-controller and core 0 port registers
set south_band 10.8

# Leave M1 to the cells' pins; M8 and M9 carry power only
set signal_layers M2-M7

# Put a tap every 50 um in each row, offset by half a step in the next, so no cell is over 25 um from one
set tap_distance 25

# pins
set south_pins_per_um {M5 6 M7 3}
set west_pins_per_um {M4 4 M6 4}
set clock_gap 6.0

# power grid
set rail_width 0.018
# M5 carries one strap of each net every 5.4 um, so that no rail runs more than about 5 um from a
# feed where an SRAM halo cuts it. At 10.8 um the rails in the channels beside the fill buffer
# were fed from one end only, 9 to 11 um from their last cells.
set strap_m5 {width 0.12 pitch 5.4 offset 2.7}
set strap_m8 {width 1.6 pitch 10.8 offset 2.7}
set strap_m9 {width 2.0 pitch 10.8 offset 5.4}
set sram_strap_m5 {width 0.12 pitch 2.16 offset 0.54}

# clock tree
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set typical_libs [string map {_SS_ _TT_} $slow_libs]
set root_buffer BUFx12f_ASAP7_75t_L
set regional_gate_master ICGx4_ASAP7_75t_L
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_layers M6-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Estimate clock wires between M5 and M6 (kohm and fF per um), where the leaf trees run. The
# platform's 0.051 kohm/um would make every tree slower than it routes.
array set clock_wire_rc {resistance 0.0156 capacitance 0.174}

# Regions whose registers lie in far groups, and the number of groups
set branch_groups {fill 2 ungated 3}
set branch_repeat_distance 100.0

# Pad a leaf tree that is more than 16 ps early, since a pad adds 22 to 35 ps and the sizes of the
# last pad and the tree's first buffer make up the rest
# The tuning list holds every buffer size of the kit that no bar takes out. A pad that drives a
# dozen first buffers moved its tree by about 21 ps from BUFx4 to BUFx5, so that the ungated
# region's middle tree stayed 9 ps early after the ECO; BUFx4f lies between them (runs/cts_06.rst).
set pad_buffer BUFx4_ASAP7_75t_L
set pad_threshold 16.0
set tuning_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L}

# Balance a fine clock gate whose registers lie more than 3 ps off their leaf tree's mean. A pad
# ahead of a single gate clock pin adds 10 to 15 ps, and its size is chosen to come nearest.
set fine_gate_threshold 3.0

# Even out a group of registers within its leaf tree when its mean lies over 4 ps from the tree's median
set group_threshold 4.0

# Slew at the slow corner that a register group's driver is sized to stay within, in ps
# The clock report's limit is 60 ps at the typical corner, which read 61 ps where the slow corner read
# 83 ps on one register of a directory bank. A fine gate of the intake whose far registers read 58 ps
# at the slow corner left them 15 ps behind its group's mean, the latest of all clk sinks, so the aim
# is below that.
set clock_slew_aim 50.0

# A fine clock gate with more registers than synthesis puts behind one gets a tree of its own
set fine_gate_tree_sinks 16

# Leaf trees of up to 20 sinks a buffer
set leaf_tree_options {-sink_clustering_size 20}

# Sizes of the fine clock gates, from the slowest, for their balance
set fine_gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2p67DC_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx4_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L
  ICGx8DC_ASAP7_75t_L}

set hold_margin 5.0

# Spare cells: a cluster of every kind at each point of a staggered grid, with a tie pair of its own.
# Even rows hold spare_columns clusters from the west to the east end of the core, odd rows one
# fewer at the middles between them, and the outer rows and columns stand spare_edge um inside the
# core. The names after spare_ are the kinds of the reach check.
set spare_kinds {
  inv_a    INVx1_ASAP7_75t_R
  inv_b    INVx1_ASAP7_75t_R
  buf      BUFx2_ASAP7_75t_R
  nand2_a  NAND2x1_ASAP7_75t_R
  nand2_b  NAND2x1_ASAP7_75t_R
  nor2     NOR2x1_ASAP7_75t_R
  and2     AND2x2_ASAP7_75t_R
  or2      OR2x2_ASAP7_75t_R
  xor2     XOR2x1_ASAP7_75t_R
  xnor2    XNOR2x1_ASAP7_75t_R
  aoi21    AOI21x1_ASAP7_75t_R
  oai21    OAI21x1_ASAP7_75t_R
  flop_a   SDFHx1_ASAP7_75t_R
  flop_b   SDFHx1_ASAP7_75t_R
  gate     ICGx1_ASAP7_75t_R
  delay    HB1xp67_ASAP7_75t_R
}
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_columns 10
set spare_rows 7
set spare_edge 4.0
set spare_spacing 8.0
