signoff-03: whole sign-off run of release 1.0
=============================================

The whole flow was rebuilt from a clean clone of commit ``6d5cbf9`` with an
empty ``build/`` folder and an empty ``HOME``::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

This synthesizes, runs every layout stage to the GDS with the ECO included,
runs the sign-off command with ``--record`` into ``runs/signoff.csv``, and then
the own checks, the clock report on the routed stage, the equivalence of the
final netlist and the hand-off views. It took 49 minutes in all on 8 threads.

Result
------

The sign-off command passed every check that applies:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.4757 % (at most 3), 17.3 mV at clkbuf_leaf_60_clk_fill_0_net (75.87, 33.75)
         drop/VSS: 2.5541 % (at most 3), 17.9 mV at clkbuf_2_2__f__021899_ (150.498, 49.14)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         all: 93.333 % (at least 85), 28 of 30 caught
         control: 100 % (at least 70), 20 of 20 caught
   PASS  gatesim      24 of 24 items passed
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check does not apply to a run that writes the record. The own
scripts after it all passed:

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: load 44.331 mW, idle 6.337 mW, idle is 14.3 % of load
   idle_power: PASS idle power 14.3 % of load, at most 15.0 %
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 62.28 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 70.53 %, at most 72.0 %
   clk registers behind a regional gate: 18469 of 20774, 88.9%
   clock_report: every target met
   views: every view written and checked in build/views

The equivalence check of the final netlist with the RTL, with ``scan_en`` held
at 0, ended in a proof.

``signoff run signoff/kasese_tsc.toml --release`` on the same build then gave:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS kasese_tsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

==========================================  ==================  ==================
Figure                                      signoff-02          signoff-03
==========================================  ==================  ==================
Commit                                      ``f415af5``         ``6d5cbf9``
Verdict                                     SIGNOFF FAIL        SIGNOFF PASS
Synthesized cells                           85,641              84,894
Setup slack, both modes, all corners        +4.2 ps             +9.5 ps
Hold slack, both modes, all corners         +2.4 ps             +2.8 ps
Static drop, VDD and VSS                    3.36%, passed       2.48%, 2.55%
Power in the busy window (SRAMs included)   110 mW              111.6 mW
Mutants, all and control                    86.7%, 90%          93.3%, 100%
Coverage, lines and branches                100%, 99.8%         100%, 99.8%
Idle over full load (own check)             16.0%               14.3%
clk registers behind a regional gate        85.7%               88.9%
DRC markers beyond a stock block            0                   0
Router markers                              0                   0
==========================================  ==================  ==================

The clock report on the routed stage (``6_route`` with its SPEF and the
sign-off derates) gave the latest ``clk`` register clock pin at 342.7 ps at SS, the
latest regional gate tap at 157.2 ps, and a setup and hold skew of 48.7 and
-49.1 ps at SS and 39.7 and -42.3 ps at FF over all ``clk`` pairs. The idle
power rose from 12.8% in :doc:`closure_02` to 14.3% on the same layout, because
the testbench's memory controller now drives random words between beats.

The worst setup path runs from ``desc_valid`` to ``u_intake.desc_ready`` at
SS, and the worst hold is ``scan_in[0]`` to ``u_fill.in_data_q[9]`` in shift at
FF. The drop figures, the power and every path through an SRAM rest on the
SRAMs' abstract, typical-only views and are estimates. The deck ran on 76 of
the die's 378 windows, which the command draws. Its other windows were not
checked in this run.

Not checked
-----------

The testbench's internal checks do not run in sign-off. At ``6d5cbf9`` the idle
gate check failed in ``layers``, where the check was wrong and not the design.
Commit ``f33d9c2`` corrected it (:doc:`../doc/testbench`, the idle gate check
and the expiry sweep). Mutants 8 and 14 survive the sign-off's mutant check, as
that page explains.
