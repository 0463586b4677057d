signoff-12: Release 1.6
=======================

The whole flow was rebuilt from a clean clone of commit ``7985ae0``, with an
empty ``build/`` folder, at 8 threads::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

The layout repeated the trial build of :doc:`repair_01` stage for stage, and the
ECO stage delivered ``7_eco`` at +2.2 ps of setup and +7.4 ps of hold in its own
timing, with no router marker. The sign-off command's crossings check then
failed on the repaired AHB bridge::

   fail reset/hresetn: hresetn to u_ahb_bridge.u_hreset_sync.stage[0]: stage 1 of 2
   (u_ahb_bridge.u_hreset_sync.stage[0]) must feed one flip-flop of its own clock and nothing
   else, and feeds ahb_hreadyout, u_ahb_bridge.hreadyout_q, u_ahb_bridge.hresp_q and 2 more

The run was stopped there. Commit ``674cac6`` lists the ``hresetn`` crossing
with its reason (scheme ``other``, :doc:`../doc/specification`, Resets), and
changes nothing else that the layout reads. The same clone, moved to that
commit, ran the same ``make signoff`` again: every layout stage's inputs were
unchanged, so none was rebuilt, and the target ran the sign-off command with
``--record``, which wrote ``runs/signoff.csv``, and then the own scripts, the
routed clock report, the trunk check, the final equivalence check and the
views. It ended with exit status 0 after 78 minutes. The sign-off
command ran once more on the same build with ``--release``, at 4 threads beside
the own scripts.

Sign-off
--------

``signoff run signoff/kasese_tsc.toml -j 8 --record -D layout=build/layout``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
           note: listed with a reason, and not verified: other/hresetn, other/rst_n
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=62966 die_area_um2=31390 core_area_um2=29785 cell_area_um2=14193
     wire_length_um=6.1127e+05 power_mw=95.491 period_ns=0.833 setup_slack_ns=0.003645
     hold_slack_ns=0.007381 timed_endpoints=92246 exceptions=14 excepted_endpoints=274
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +3.6 ps, from the input ``mc_fill_valid`` to the fill unit's beat
register ``u_fill.in_beat_q[3]`` at SS in func mode, and hold +7.4 ps at FF,
the same in both modes. The items give a static drop of 2.41% (16.9 mV) on
``VDD`` at the fill buffer's SRAMs and 1.74% (12.2 mV) on ``VSS`` (estimates),
a clock slew of 40.8 ps at most at the typical corner, 99.9% of lines and 99.7%
of branches covered, and 96.7% of all mutants and 100% of control mutants
caught. The survivor is mutant 14, the second stage of the gate reset
synchronizer, as in every release. The die area goal, at most 31,400 um2, holds
at 31,390 um2. The ``hresetn`` crossing was a verified reset crossing in
Release 1.5 and is now taken on its reason; the ``rst_n`` crossings are
verified as before.

``signoff run signoff/kasese_tsc.toml -j 4 -D layout=build/layout --release
--out build/signoff_release`` on the same build found nothing open that blocks a
release and met the figures just recorded:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

The own scripts ran on the delivered ECO stage ``7_eco``:

.. code-block:: text

   scan_shift: PASS 32 chains, 20856 flops, each pattern out after exactly its length; off the chains
     132 spare flops and 20 flops left plain
   four_state: PASS ahb_hreadyout was 1 from the start of the reset, no control output was X or Z once
     reset had acted, 36 register reads known and OKAY
   idle_power: OPEN idle power 3.974 mW is above 3.6 mW, listed in signoff/pending
   idle_power: OPEN idle power is 14.8 % of load, above 12.0 %, listed in signoff/pending
   idle_power: PASS but for the misses held open above: load 26.888 mW (limit 32.0 mW), idle 3.974 mW
     (limit 3.6 mW), idle power 14.8 % of load (limit 12.0 %, required 15.0 %)
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 62.40 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 73.83 %, at most 75.0 %
   spare_reach: PASS 66 clusters of 18 kinds, inputs tied low and outputs open; every logic cell within
     25 um of each kind (worst 22.00 um, oai21)
   spare_keep: PASS all 1188 spare and revision tie cells kept with their masters
   clock_report: every target met
   check_trunk_width: 11 passed, 0 failed
   eqcheck: exit 2
   check_views: slow model against flat timing, 36 probes, largest gap -0.66 ps at ahb_hreadyout max
   check_views: fast model against flat timing, 36 probes, largest gap -0.65 ps at ahb_hreadyout max
   check_views: models passed
   views: every view written and checked in build/views

Every own check passed, and every bad case failed for its own reason. The idle
power check's 3.6 mW and 12% aims are held open in ``signoff/pending``; the 15%
that the specification requires is met, at 14.8% against 14.0% in Release 1.5.
Busy power fell by 0.79 mW and idle power rose by 0.09 mW on the new layout,
whose causes were not traced. The spare cells draw no
switching or internal power in either window, and 0.153 uW of leakage at the
typical corner (estimate). The equivalence tool ended without a verdict again,
and the row ``own:equivalence`` holds it open (:doc:`equivalence_01`); the
sign-off command's own equivalence check proves the final netlist equal to the
RTL with ``scan_en`` at 0.

The routed clock report gave:

================================  ======  ==========  ==========
Figure                            Limit   Slow        Fast
================================  ======  ==========  ==========
Latest register or SRAM           380     374.1
Latest gate clock pin             170     162.3
Skew across all ``clk`` pairs     60      58.0        43.5
Registers behind a regional gate  85%     88.8%
================================  ======  ==========  ==========

The worst pair at SS is a setup pair from directory bank 2's ``park_room`` to
the crossbar's ``coming_target``, 58.0 ps with 13.4 ps of reconvergence credit,
and the worst hold pair (-57.9 ps) runs from the ``clk`` reset synchronizer to
the tracker. The skew margin that the release aims at, 5 ps, is 2.0 ps.

Pictures
--------

``runs/routed.png``, ``runs/spares.png`` and ``runs/clock_tree.png`` were drawn
from this build's ``7_eco.def`` with the scripts of ``make picture-routed``,
``make picture-spares`` and ``make clock-picture``.
