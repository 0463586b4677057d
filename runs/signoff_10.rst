signoff-10: Release 1.4, second build
=====================================

The whole flow was rebuilt from a clean clone of commit ``9d1ae2c``, with an
empty ``build/`` folder, at 8 threads::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

The target built the layout, ran the sign-off command with ``--record``, which
wrote ``runs/signoff.csv``, and then the own scripts, the routed clock report,
the trunk check, the final equivalence check and the views. It ended with exit
status 0 after 69.5 minutes. The sign-off command then ran once more on the
same build with ``--release``. The layout repeated trial B3 of :doc:`cts_06`
stage for stage: the ECO stage delivered ``7_eco`` at +7.6 ps of setup and
+7.2 ps of hold in its own timing, with no router marker, after legalizing 12
resized pads.

This build differs from signoff-09 (the first build of Release 1.4) in three
ways, none of them in the RTL: synthesis and repair leave out the full adder
``FAx1``, whose carry-to-sum arc the layout tool's timing model writer
undercounts; the clock tuning list holds every buffer size of the kit; and the
ECO stage legalizes the pads that it resizes (:doc:`cts_06`). A clean build of
commit ``592d752``, without the last change, failed the sign-off placement
check on two pads that overlapped a tap cell and an end cap; every other check
of that run passed.

Sign-off
--------

``signoff run signoff/kasese_tsc.toml -j 8 --record -D layout=build/layout``:

.. code-block:: text

   PASS  placement    4 of 4 items passed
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
   figures: ... synth_cells=63234 die_area_um2=31390 core_area_um2=29785 cell_area_um2=13999
     wire_length_um=6.1886e+05 power_mw=95.763 period_ns=0.833 setup_slack_ns=0.015104
     hold_slack_ns=0.006519 timed_endpoints=92190 exceptions=14 excepted_endpoints=274
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +15.1 ps (a lifetime bank's bypass register into its SRAM's write
data, an SRAM path and so an estimate) and hold +6.5 ps (at FF in shift mode,
from ``scan_in[30]``; +7.2 ps in func mode), the worst of both modes. The items give a static drop of 2.41% (16.9 mV) on ``VDD`` at the fill
buffer's SRAMs and 1.74% (12.2 mV) on ``VSS`` (estimates), a clock slew of 43.2
ps at most at the typical corner, 100% of lines and 99.8% of branches covered,
and 96.7% of all mutants and 100% of control mutants caught. The survivor is
mutant 14, the second stage of the gate reset synchronizer, as in every
release. The die area goal, at most 31,400 um2, holds at 31,390 um2.

``signoff run signoff/kasese_tsc.toml -j 4 -D layout=build/layout --release
--out build/signoff_release`` on the same build, in parallel with the own
scripts, found nothing open that blocks a release and met the figures just
recorded; the own rows of ``signoff/pending`` name no sign-off check:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

The own scripts ran on the delivered ECO stage ``7_eco``:

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: OPEN idle power 3.810 mW is above 3.6 mW, listed in signoff/pending
   idle_power: OPEN idle power is 14.0 % of load, above 12.0 %, listed in signoff/pending
   idle_power: PASS but for the misses held open above: load 27.208 mW (limit 32.0 mW), idle 3.810 mW
     (limit 3.6 mW), idle power 14.0 % of load (limit 12.0 %, required 15.0 %)
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 61.86 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 73.18 %, at most 75.0 %
   clock_report: every target met
   check_trunk_width: 11 passed, 0 failed
   eqcheck: exit 2
   check_views: slow model against flat timing, 36 probes, largest gap -0.64 ps at ahb_hreadyout max
   check_views: fast model against flat timing, 36 probes, largest gap -0.61 ps at ahb_hreadyout max
   check_views: models passed
   views: every view written and checked in build/views

Every own check passed, and every bad case failed for its own reason. The
idle power check's 3.6 mW and 12% aims are held open in ``signoff/pending``;
the 15% that the specification requires is met. The equivalence tool ended
without a verdict again, with no partner for the fine clock gates below a
regional gate, and the row ``own:equivalence`` holds it open
(:doc:`equivalence_01`). The sign-off command's own equivalence check
(``equiv``, 6 of 6 items) proves the final netlist equal to the RTL with
``scan_en`` at 0.

The routed clock report gave:

================================  ======  ==========  ==========
Figure                            Limit   Slow        Fast
================================  ======  ==========  ==========
Latest register or SRAM           380     356.1       224.7
Latest gate clock pin             170     161.3
Skew across all ``clk`` pairs     60      54.9        45.3
Worst skew within a region        60      45.3
Registers behind a regional gate  85%     88.9%
================================  ======  ==========  ==========

The worst pair at SS is a hold pair from bank 4's answer request to the
crossbar's answer queue of core 0 (bank to crossbar), and the worst setup pair
(53.0 ps) runs from the crossbar's answer arbiter to bank 4. The widest region
is the ungated one (45.2 ps of setup and -45.3 ps of hold skew within it); the
widest gated region is the fill region, at 35.4 ps.

On the same build, outside ``make signoff``:

* ``make clock-power``: 15.036 and 2.341 mW in the clock cells in the busy and
  idle windows, within 0.003 mW of the layout tool's clock group, with 108
  leaf buffers, 5 branch buffers, 3 pads and 156 fine gates in the ungated
  region, and 1,395 fine gates in all (directory banks 656, core ports 212,
  tracker 166, fill path 90, lifetime banks 82, intake 81, crossbar 69, CSRs
  30, AHB bridge 9).
* ``make idle-registers``: 513 flops of the ungated units clocked in the idle
  window, none changing there (crossbar 195, intake 85, tracker 84, CSRs 49,
  AHB bridge 46, core ports 24, fill path 12, reset synchronizers 18).
* ``make fine-gate-enables``: +63.9 ps of setup and +88.3 ps of hold at the
  worst of the 1,395 fine gates' enables.
* ``make views-all-ports``: the models against flat timing at every signal
  port, 4,312 probes a corner with a path, largest gap -0.64 ps at SS and
  -0.61 ps at FF; 44 probes without a path in either (``ahb_htrans[0]`` and
  21 bits of ``ahb_hwdata``, which the bridge does not read); the case with
  the corners swapped failed.
* ``make views-model-case``: the writer's gap of +0.244 ps on the four-cell
  case with ``FAx1`` (:doc:`cts_06`).
* The clock report on the clock tree stage (``5_cts``): see the README.
* The pictures ``runs/routed.png`` and ``runs/clock_tree.png``.

Not checked
-----------

* The split of the idle rise over signoff-09 (+0.12 mW) between the adder
  without ``FAx1`` and the finer clock tuning.
* The fill input noise in the idle window (0.33 mW in Release 1.2) was not
  measured again.
* The drop, the power and every path through an SRAM rest on the SRAMs'
  abstract, typical-only views and are estimates.
