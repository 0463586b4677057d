signoff-11: Release 1.5
=======================

The whole flow was rebuilt from a clean clone of commit ``1e1dad7``, with an
empty ``build/`` folder, at 8 threads::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

The target built the layout, ran the sign-off command with ``--record``, which
wrote ``runs/signoff.csv``, and then the own scripts, the routed clock report,
the trunk check, the final equivalence check and the views. It ended with exit
status 0 after 97 minutes. The sign-off command ran once more on the same
build with ``--release``, at 4 threads beside the own scripts. The layout
repeated trial T8 of :doc:`spares_01` stage for stage: 66 spare clusters, and
the ECO stage's first pass delivered ``7_eco`` at +2.8 ps of setup and +7.3 ps
of hold in its own timing, with no router marker, so no second pass ran. The
route stage read -7.3 ps of setup. An earlier build of the same design files
on another machine gave the same sign-off figures, every one equal to those
that this run wrote to ``runs/signoff.csv``.

Sign-off
--------

``signoff run signoff/kasese_tsc.toml -j 8 --record -D layout=build/layout``:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=63208 die_area_um2=31390 core_area_um2=29785 cell_area_um2=14216
     wire_length_um=6.3213e+05 power_mw=96.257 period_ns=0.833 setup_slack_ns=0.001861
     hold_slack_ns=0.007288 timed_endpoints=92190 exceptions=14 excepted_endpoints=274
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +1.9 ps, from the input ``l2w_ready`` to the fill unit's L2 write data
register ``u_fill.l2_data_q[3]`` at SS in func mode, and hold +7.3 ps at FF,
the same in both modes. The spare flops and clock gates, whose clocks are tied
low, pass the structure, equivalence, crossings, clocks and constrained checks
as they are. The items give a static drop of 2.42% (16.9 mV) on ``VDD`` at the
fill buffer's SRAMs and 1.74% (12.2 mV) on ``VSS`` (estimates), a clock slew of
43.3 ps at most at the typical corner, 99.9% of lines and 99.6% of branches
covered, and 96.7% of all mutants and 100% of control mutants caught. The
survivor is mutant 14, the second stage of the gate reset synchronizer, as in
every release. The die area goal, at most 31,400 um2, holds at 31,390 um2.

``signoff run signoff/kasese_tsc.toml -j 4 -D layout=build/layout --release
--out build/signoff_release`` on the same build found
nothing open that blocks a release and met the figures just recorded:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

The own scripts ran on the delivered ECO stage ``7_eco``:

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length; off the chains
     132 spare flops and 20 flops left plain
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: OPEN idle power 3.881 mW is above 3.6 mW, listed in signoff/pending
   idle_power: OPEN idle power is 14.0 % of load, above 12.0 %, listed in signoff/pending
   idle_power: PASS but for the misses held open above: load 27.680 mW (limit 32.0 mW), idle 3.881 mW
     (limit 3.6 mW), idle power 14.0 % of load (limit 12.0 %, required 15.0 %)
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 62.40 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 73.91 %, at most 75.0 %
   spare_reach: PASS 66 clusters of 18 kinds, inputs tied low and outputs open; every logic cell within
     25 um of each kind (worst 22.00 um, oai21)
   clock_report: every target met
   check_trunk_width: 11 passed, 0 failed
   eqcheck: exit 2
   check_views: slow model against flat timing, 36 probes, largest gap -0.51 ps at core0_rsp_valid max
   check_views: fast model against flat timing, 36 probes, largest gap -0.49 ps at desc_ready max
   check_views: models passed
   views: every view written and checked in build/views

Every own check passed, and every bad case failed for its own reason. The
idle power check's 3.6 mW and 12% aims are held open in ``signoff/pending``;
the 15% that the specification requires is met. The spare cells form a group
of their own in the idle power check: 1,188 cells, no switching or internal
power in either window, and 0.153 uW of leakage at the typical corner
(estimate). The equivalence tool ended without a verdict again, and the row
``own:equivalence`` holds it open (:doc:`equivalence_01`); the sign-off
command's own equivalence check proves the final netlist equal to the RTL with
``scan_en`` at 0. The starting utilization of 62.40% counts the spare cells'
153.0 um2 on the floorplan's cells, taps and SRAMs.

The routed clock report gave:

================================  ======  ==========  ==========
Figure                            Limit   Slow        Fast
================================  ======  ==========  ==========
Latest register or SRAM           380     368.4
Latest gate clock pin             170     161.4
Skew across all ``clk`` pairs     60      59.5        42.6
Registers behind a regional gate  85%     88.9%
================================  ======  ==========  ==========

The worst pair at SS is a setup pair from the CSRs' ``cores_q`` register
(ungated) to the fill unit's slot mask, 59.5 ps with 13.6 ps of
reconvergence credit, and the worst hold pair (-58.6 ps) runs from the
tracker to directory bank 1. The widest gated region is the fill region, at
42.1 ps, over the plan's 36.5 ps term for a region; the clock report judges
skew across all pairs. The skew margin that the release aims at, 5 ps, is 0.5
ps.

Outside ``make signoff``
------------------------

These ran afterwards on the same build, from the commit that adds the spare keep
check:

.. code-block:: text

   spare_keep: replace_cell spare_r0c0_inv_a refused 1 (ODB-0368)
   [INFO RSZ-0026] Removed 8285 buffers.
   Removed 0 unused instances and 0 unused nets.
   spare_keep: PASS all 1188 spare and revision tie cells kept with their masters
   spare-keep-case: failed as expected          (16 spare cells removed)
   spare-keep-named-case: failed as expected    (1 spare cells removed)
   check_views: slow model against flat timing, 4312 probes, largest gap -0.63 ps at core0_rsp_tag[1] max
   check_views: fast model against flat timing, 4312 probes, largest gap -0.58 ps at ahb_hrdata[12] max
   clock_power: PASS every clock cell placed in a region or the trunk, and the sums agree with the
     layout tool's clock group
   idle_registers: 513 of 11325 flops of the ungated units are clocked in the idle window, 0 of them
     change there

``make views-all-ports`` compared the models with flat timing at every signal
port, and its swapped-corner case failed as it must. ``make clock-power`` gave
15.40 mW of clock network in the busy window and 2.31 mW idle (estimates), of
which the ungated region's tree draws 2.10 mW idle.
``make idle-registers`` found the same 513 registers of the ungated units
clocked in the idle window, none of which changes there. Each of their bad
cases failed.

The metal-only change is recorded in :doc:`metal_01`. It ran on this build's
routed database.
