signoff-09: Release 1.4
=======================

The whole flow was rebuilt from a clean clone of commit ``5c065ad``, with an
empty ``build/`` folder, at 8 threads::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

The target built the layout, ran the sign-off command with ``--record``, which
wrote ``runs/signoff.csv``, and then the own scripts, the routed clock report,
the trunk check, the final equivalence check and the views. The sign-off command
then ran once more on the same build with ``--release``. The layout repeated the
routed build of the release flow that :doc:`cts_05` and :doc:`power_04` report,
stage for stage (the ECO stage delivered ``7_eco`` at +8.0 ps of setup and
+5.4 ps of hold with no router marker in both). An earlier clean build of
commit ``1689ee0``, whose Makefile gave the scan shift bad case the wrong
netlist, gave the same layout and the same record, and its scan shift bad case
failed for another reason; commit ``5c065ad`` mends that line alone.

Sign-off
--------

``signoff run signoff/kasese_tsc.toml -j 8 --record -D layout=build/layout``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   PASS  goals        4 of 4 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=62990 die_area_um2=31390 core_area_um2=29785 cell_area_um2=13933
     wire_length_um=6.2088e+05 power_mw=95.958 period_ns=0.833 setup_slack_ns=0.015113
     hold_slack_ns=0.005347 timed_endpoints=92190 exceptions=14 excepted_endpoints=274
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items give a static drop of 2.41% (16.9 mV) on ``VDD`` at the fill buffer's
SRAMs and 1.87% (13.1 mV) on ``VSS`` (estimates), a clock slew of 49.5 ps at
most at the typical corner, 100% of lines and 99.8% of branches covered, and
96.7% of all mutants and 100% of control mutants caught. The survivor is mutant
14, the second stage of the gate reset synchronizer, as in every release. The
goal on the die area, now at most 31,400 um2, holds at 31,390 um2.

``signoff run signoff/kasese_tsc.toml -j 4 -D layout=build/layout --release
--out build/signoff_release`` on the same build, in parallel with the own
scripts, found nothing open that blocks a release and met the figures just
recorded; the own rows of ``signoff/pending`` name no sign-off check:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``make signoff`` took 69.5 minutes from the clean clone, of which the
sign-off command took 21 minutes and the final equivalence check about 13.

Own scripts
-----------

The own scripts ran on the delivered ECO stage ``7_eco``:

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: OPEN idle power 3.686 mW is above 3.6 mW, listed in signoff/pending
   idle_power: OPEN idle power is 13.4 % of load, above 12.0 %, listed in signoff/pending
   idle_power: PASS but for the misses held open above: load 27.426 mW (limit 32.0 mW), idle 3.686 mW
     (limit 3.6 mW), idle power 13.4 % of load (limit 12.0 %, required 15.0 %)
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 61.71 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 72.96 %, at most 75.0 %
   clock_report: every target met
   check_trunk_width: 11 passed, 0 failed
   check_views: slow model against flat timing, 36 probes, largest gap +1.01 ps at desc_valid max
   check_views: FAIL slow: desc_valid max slack 842.05 ps with the model, 841.04 flat
   check_views: models failed, 1 faults

Every bad case failed for its own reason, and so ``make signoff`` ended with
the views check as its one failure. The views were written, and the physical,
flat, model, constraint and outline parts of their check passed. The SS model's
setup at ``desc_valid`` is 1.01 ps above the netlist's flat slack, against the
check's 1 ps; the other 35 probes at SS agree within 0.005 ps and those at FF
within 0.60 ps. The flat path ends at ``u_intake.desc_ready`` through an adder
chain, and its capture clock passes the ungated tree's pad
``clk_pad_ungated_2_0`` (``BUFx3``), whose output slews 101 ps at SS. Whether the
model's clock tables at that slew cause the gap was not traced. The check's
tolerance stays at 1 ps, and the miss is given in the README and in
``doc/integration.rst``.

The routed clock report gave:

================================  ======  ==========  ==========
Figure                            Limit   Slow        Fast
================================  ======  ==========  ==========
Latest register or SRAM           380     363.1
Latest gate clock pin             170     162.4
Skew across all ``clk`` pairs     60      58.0        43.5
Worst skew within a region        60      35.6
Registers behind a regional gate  85%     88.9%
================================  ======  ==========  ==========

On the same build, outside ``make signoff``: ``make clock-power`` put 15.218 and
2.278 mW in the clock cells in the busy and idle windows, within 0.003 mW of
the layout tool's clock group, with 106 leaf buffers and 156 fine gates in the
ungated region; ``make idle-registers`` counted 513 flops of the ungated units
clocked in the idle window, none changing there; ``make fine-gate-enables`` gave
+45.2 ps of setup and +77.4 ps of hold at the worst of the 1,395 fine gates'
enables. The pictures ``runs/routed.png`` and ``runs/clock_tree.png`` come from
this build.

The equivalence check of the final netlist with the RTL, with ``scan_en`` held
at 0, ended without a verdict again, with no partner for the fine clock gates
below a regional gate, and the row ``own:equivalence`` holds it open
(:doc:`equivalence_01`). The sign-off command's own equivalence check (``equiv``,
6 of 6 items) proves the final netlist equal to the RTL with ``scan_en`` at 0.

Not checked
-----------

* The cause of the views check's 1.01 ps gap at ``desc_valid``.
* The fill input noise in the idle window (0.33 mW in Release 1.2) was not
  measured again.
* The drop, the power and every path through an SRAM rest on the SRAMs'
  abstract, typical-only views and are estimates.
