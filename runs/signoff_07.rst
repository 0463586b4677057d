signoff-07: clean repeat of release 1.2 on the final documents
==============================================================

The whole flow was rebuilt from a clean clone of commit ``3ff2d5d``, on a
newly installed machine, with an empty ``build/`` folder::

   make signoff

The commit holds the design, constraints and flow of ``3b9f4c9``, which run
signoff-06 (:doc:`signoff_06`) signed off, together with the figures that
signoff-06 recorded in ``runs/signoff.csv``, the pending rows of both power
limits and the route check's overflow rule (``doc/checks.rst``). The run took
48 minutes on 8 threads.

Result
------

Every sign-off check that applies passed, ``record`` among them, so the
recorded figures of signoff-06 were met again exactly:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   figures: ... synth_cells=82860 die_area_um2=34266 core_area_um2=32592 cell_area_um2=15079
     wire_length_um=6.7361e+05 power_mw=110.62 period_ns=0.833 setup_slack_ns=0.006332
     hold_slack_ns=0.005409 timed_endpoints=89754 exceptions=14 excepted_endpoints=274
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed, the idle power check with both power limits held open
by ``signoff/pending``, and every bad case failed for its own reason:

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: OPEN load power 42.711 mW is above 40.0 mW, listed in signoff/pending
   idle_power: OPEN idle power 4.908 mW is above 4.8 mW, listed in signoff/pending
   idle_power: PASS but for the misses held open above: load 42.711 mW (limit 40.0 mW), idle 4.908 mW
     (limit 4.8 mW), idle power 11.5 % of load (limit 12.0 %)
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 61.78 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 70.24 %, at most 72.0 %
   clock_report: every target met

The equivalence check of the final netlist with the RTL, with ``scan_en`` held
at 0, ended in a proof (``Verdict: EQUIVALENT``), and every hand-off view was
written, read back and checked.

On the same build, ``signoff run signoff/kasese_tsc.toml -j 8 -D
layout=build/layout --release --out build/signoff_release`` found nothing open
that blocks a release; the two own rows of ``signoff/pending`` name no sign-off
check:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run's figures equal those that signoff-06 wrote with ``--record``, so
``runs/signoff.csv`` was left as it was.

Figures
-------

Every figure of signoff-06 came out the same: the record check compares the
22 recorded figures, and the routed clock report's region rows at SS and FF
equal those printed in :doc:`signoff_06` line for line (insertion 362.0 ps,
latest gate clock pin 162.3 ps, skew 54.1 ps at SS and 48.6 ps at FF, 88.9%
of ``clk`` registers behind a regional gate). The layout therefore repeats
exactly at 8 threads on a new machine. The drop figures, the power and every
path through an SRAM rest on the SRAMs' abstract, typical-only views and are
estimates.

Not checked
-----------

The testbench's internal checks do not run in sign-off. ``make bench`` runs
them in CI. The power figures are from the typical corner only. The DRC deck
ran on 76 of the die's 378 windows, which the command draws.
