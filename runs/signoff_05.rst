signoff-05: whole sign-off run of release 1.1
=============================================

The whole flow was rebuilt from a clean clone of commit ``7e908f6`` with an
empty ``build/`` folder::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

The commit carries the three changes of :doc:`closure_03` on top of the pins
inside the die of :doc:`signoff_04`. The run took 53 minutes on 8 threads.

Result
------

The sign-off command passed every check that applies:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD: 2.4134 % (at most 3), 16.9 mV at u_fill.g_buffer[1].u_mem.u_mem (33.384, 26.88)
         drop/VSS: 1.7579 % (at most 3), 12.3 mV at u_fill.g_buffer[2].u_mem.u_mem (41.744, 26.88)
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
         all: 93.333 % (at least 85), 28 of 30 caught
         control: 100 % (at least 70), 20 of 20 caught
   SIGNOFF PASS kasese_tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own scripts after it all passed:

.. code-block:: text

   scan_shift: PASS 32 chains, 20841 flops, each pattern out after exactly its length
   four_state: PASS no control output was X or Z once reset had acted, 36 register reads known and OKAY
   idle_power: load 44.435 mW, idle 6.431 mW, idle is 14.5 % of load
   idle_power: PASS idle power 14.5 % of load, at most 15.0 %
   vt_share: PASS SLVT share 0.0 %, at most 35.0 %
   utilization: PASS utilization 62.28 %, at most 63.0 % and at least 61.0 %
   utilization: PASS utilization 70.58 %, at most 72.0 %
   clock_report: every target met
   check_views: 2296 LEF pin shapes of 2251 pins inside the outline
   check_views: GDS shapes reach 0 nm past the die area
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
Figure                                      signoff-03          signoff-05
==========================================  ==================  ==================
Commit                                      ``6d5cbf9``         ``7e908f6``
Verdict                                     SIGNOFF PASS        SIGNOFF PASS
Pin shapes past the outline                 2,249               0
Setup slack, both modes, all corners        +9.5 ps             +6.6 ps
Hold slack, both modes, all corners         +2.8 ps             +5.4 ps
Static drop, VDD and VSS                    2.48%, 2.55%        2.41%, 1.76%
Power in the busy window (SRAMs included)   111.6 mW            111.7 mW
Idle over full load (own check)             14.3%               14.5%
Insertion, SS                               342.7 ps            355.5 ps
Latest gate clock pin, SS                   157.2 ps            159.2 ps
Skew over all ``clk`` pairs, SS and FF      49.1, 42.3 ps       51.5, 41.2 ps
Utilization routed (own check)              70.53%              70.58%
Wire length                                 670,343 um          672,793 um
DRC markers beyond a stock block            0                   0
Router markers                              0                   0
==========================================  ==================  ==================

The worst setup path runs from ``core2_fill_ready`` to
``g_core[2].u_core_port.fill_q[27]`` at SS. The worst hold path, +5.4 ps at
FF in both modes, is a scan input from ``g_core[3].u_core_port.fill_spare`` to
``g_life[2].u_life_bank.read_row[9]``. The synthesized netlist is that of
signoff-03 (84,894 cells), since the RTL did not change. The drop figures,
the power and every path through an SRAM rest on the SRAMs' abstract,
typical-only views and are estimates. The deck ran on 76 of the die's 378
windows, which the command draws, and its stock-rule markers rose from 46,892
to 53,649 with the added M5 vias. Its other windows were not checked in this
run.

Clock report
------------

The clock report of the routed stage, from ``make clock-report-routed``, which
``make signoff`` runs as::

   python3 scripts/clock_report.py --def build/layout/6_route.def \
     --spef slow=build/layout/6_route.spef --spef fast=build/layout/6_route.spef \
     --spef typical=build/layout/6_route.spef --out build/layout/clock_report_routed

gave these lines, times in ps with the sign-off derates. The gate pin column is
the tap latency of each region's gate from the ``clk`` pin, the latest column
its insertion, and the skew columns are within the region:

.. code-block:: text

   slow corner
   region     registers SRAM pins  gate pin  earliest   latest setup skew  hold skew    slew
   core_0          1209         0     137.4     290.6    347.0       19.0      -18.8    37.8
   core_1          1209         0     137.6     297.3    351.7       17.6      -17.0    32.8
   core_2          1209         0     147.4     295.2    355.5       20.1      -21.3    40.5
   core_3          1209         0     145.4     295.5    353.4       18.4      -16.9    38.2
   dir_0           1053         1     148.8     293.4    346.8       16.4      -16.3    36.9
   dir_1           1053         1     148.6     294.2    350.0       17.3      -17.9    34.1
   dir_2           1053         1     146.4     296.0    348.1       14.9      -14.9    31.8
   dir_3           1053         1     145.7     296.0    352.2       17.8      -17.4    34.9
   dir_4           1053         1     157.2     291.0    349.5       20.7      -18.9    35.2
   dir_5           1053         1     156.8     293.8    352.5       18.5      -20.9    37.5
   dir_6           1053         1     158.3     292.9    345.7       17.6      -18.2    32.8
   dir_7           1053         1     159.2     295.0    353.0       18.6      -20.3    37.2
   fill            4097         8     137.5     291.8    352.6       30.0      -30.7    40.0
   life_0           278         2     145.6     300.8    353.5       13.1      -12.9    27.2
   life_1           278         2     144.6     297.1    348.3       13.2      -13.1    32.2
   life_2           278         2     146.7     302.1    352.7       12.0      -12.2    26.8
   life_3           278         2     148.7     301.7    354.3       11.9      -11.7    27.0
   ungated         2305         0         -     288.0    349.7       41.6      -41.7    31.5
   hclk              87         0         -     306.6    350.8        5.2       -5.3    16.6

   fast corner
   region     registers SRAM pins  gate pin  earliest   latest setup skew  hold skew    slew
   core_0          1209         0      84.5     173.7    209.3       12.5      -13.4    24.4
   core_1          1209         0      84.7     178.5    212.9       11.8      -11.9    21.0
   core_2          1209         0      92.3     178.3    214.3       13.9      -14.5    26.4
   core_3          1209         0      90.5     178.4    213.4       12.7      -12.6    23.0
   dir_0           1053         1      93.1     177.2    209.8       10.4      -10.3    21.4
   dir_1           1053         1      92.9     176.4    209.3       10.5      -10.9    20.1
   dir_2           1053         1      90.5     178.2    209.4        9.7       -9.6    19.0
   dir_3           1053         1      89.8     177.1    208.7       10.0      -10.0    22.2
   dir_4           1053         1     101.8     181.2    218.4       12.9      -11.9    19.9
   dir_5           1053         1     101.4     179.7    217.1       12.8      -14.5    23.4
   dir_6           1053         1     103.0     178.5    213.0       13.0      -11.3    19.2
   dir_7           1053         1     103.9     181.4    217.1       13.0      -12.4    21.4
   fill            4097         8      84.6     178.3    220.8       23.0      -24.4    24.9
   life_0           278         2      90.7     183.0    214.0        8.1       -8.5    17.2
   life_1           278         2      89.7     174.9    204.5        8.5       -7.9    18.1
   life_2           278         2      91.7     181.3    211.9        7.8       -8.3    15.7
   life_3           278         2      93.6     183.3    214.0        7.1       -7.0    16.6
   ungated         2305         0         -     167.6    205.7       26.4      -25.9    19.3
   hclk              87         0         -     178.9    204.5        3.9       -4.0    10.2

   budget by term at the slow corner, ps
   term                                                budget  measured  where
   clk pin to gate clock pin (mux, root, trunk)         162.8     159.2  u_gate_dir_7
   gate clock pin to latest sink (gate, pads, leaves)   173.2     215.1  fill  (over its budget)
   clk pin to latest sink (insertion)                   380.0     355.5  core_2
   skew within a gated region (gate, leaves, OCV)        36.5      30.7  fill
   skew of any clk pair (every term)                     60.0      51.5  all clk pairs

   clk registers behind a regional gate: 18469 of 20774, 88.9%

The largest clock pin slew at the typical corner was 30.7 ps, in ``core_2``.
Skew between regions was 51.5 and -51.4 ps at SS, between the lifetime banks
and the ungated intake, and 40.9 and -41.2 ps at FF. Of the 20,774 ``clk``
registers, 18,469 (88.9%) are behind a regional gate and 2,305 are ungated.
The gate-and-leaf term exceeds its budget in every region (187.4 ps at
``dir_6`` to 215.1 ps at ``fill``). The fill region's branch buffers to its
far L2 write registers set it, and every other tree is padded below its gate to
match. The trunk term stays under its own, and the insertion holds 24.5 ps
inside its limit.

Not checked
-----------

The testbench's internal checks do not run in sign-off. ``make bench`` runs
them in CI. Mutants 8 and 14 survive the sign-off's mutant check, as
:doc:`../doc/testbench` explains.
