signoff-08: Release 1.3
=======================

The whole flow was rebuilt from a clean clone of commit ``e2d5c98``, with an
empty ``build/`` folder, at 8 threads::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record --release"

The sign-off command refuses ``--record`` and ``--release`` in one run
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``), so that step of the target stopped at once, while the
layout, the own checks, the routed clock report, the final equivalence check
and the views ran on. The sign-off command then ran on the same build twice:
with ``--record``, which wrote ``runs/signoff.csv``, and with ``--release``. The
layout and its clock tree stage equal those of the routed build of commit
``28168d8`` that :doc:`cts_04` and :doc:`power_03` report, line for line in the
stage logs.

Sign-off
--------

``signoff run signoff/kasese_tsc.toml -j 8 --record -D layout=build/layout``:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       13 of 13 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=62852 die_area_um2=31390 core_area_um2=29785 cell_area_um2=13953
     wire_length_um=6.1013e+05 power_mw=96.449 period_ns=0.833 setup_slack_ns=0.026109
     hold_slack_ns=0.003905 timed_endpoints=92156 exceptions=14 excepted_endpoints=274
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items give a static drop of 2.41% on ``VDD`` and 1.74% on ``VSS`` at the
fill buffer's SRAMs (estimates), a clock slew of 51.0 ps at most at the typical
corner, 100% of lines and 99.8% of branches covered, and 96.7% of all mutants
and 100% of control mutants caught. The survivor is mutant 14, the second stage
of the gate reset synchronizer, as in every release.

``signoff run signoff/kasese_tsc.toml -j 4 -D layout=build/layout --release
--out build/signoff_release`` on the same build found nothing open that blocks
a release and met the figures just recorded; the own rows of
``signoff/pending`` name no sign-off check:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
-----------

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: OPEN idle power 4.351 mW is above 3.6 mW, listed in signoff/pending
   idle_power: OPEN idle power is 15.6 % of load, above 12.0 %, listed in signoff/pending
   idle_power: PASS but for the misses held open above: load 27.899 mW (limit 32.0 mW), idle 4.351 mW
     (limit 3.6 mW), idle power 15.6 % of load (limit 12.0 %)
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 61.68 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 73.03 %, at most 75.0 %
   clock_report: every target met
   check_trunk_width: OPEN the trunk's width miss is held open by signoff/pending: ...
   views: every view written and checked in build/views

Every bad case failed for its own reason. The routed clock report gave:

================================  ======  ==========  ==========
Figure                            Limit   Slow        Fast
================================  ======  ==========  ==========
Latest register or SRAM           380     363.2
Latest gate clock pin             170     162.4
Skew across all ``clk`` pairs     60      56.5        39.9
Worst skew within a region        60      33.8
Registers behind a regional gate  85%     88.9%
================================  ======  ==========  ==========

The equivalence check of the final netlist with the RTL, with ``scan_en`` held
at 0, ended without a verdict:

.. code-block:: text

   [eqcheck] diagnosis: registers without partner (clock gates): candidate clockgate$_1, candidate
     clockgate$_2, candidate clockgate$_3, candidate clockgate$_4 and 252 more
   [eqcheck] diagnosis: 1843 registers have no partner
   [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name
     the reset, which may be hresetn=0, rst_n=0

The synthesized netlist gave the same verdict, and so did two further runs on it
with both resets named and held for 8 cycles, one of them with the unset
registers chosen after reset; each took about 13 minutes. The first gates that
it lists drive the fill path's and tracker's registers, behind the fill
region's gate. Release 1.2, whose 101 fine gates were none behind a regional
gate, was proved by the same job. No difference was found, but no proof
either, so the row ``own:equivalence`` in ``signoff/pending`` holds the item
open, and ``make equivalence`` passes on that verdict only while the row stands.
The sign-off command's own equivalence check (``equiv``, 6 of 6 items) proves
the final netlist equal to the RTL with ``scan_en`` at 0.

Not checked
-----------

* The cause of the equivalence tool's missing partners was not traced further:
  neither a run unit by unit nor a job with other register pairing was tried.
* The fill input noise in the idle window (0.33 mW in Release 1.2) was not
  measured again.
* The drop, the power and every path through an SRAM rest on the SRAMs'
  abstract, typical-only views and are estimates.
