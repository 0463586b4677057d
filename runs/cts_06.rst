cts-06: the hand-off model's one miss, and the ungated region's middle tree
===========================================================================

Run signoff-09 (the first build of Release 1.4, commit 5c065ad) met every
target but one own check: in the hand-off views' model check, the SS Liberty
model gave input ``desc_valid`` 842.05 ps of setup slack against 841.04 ps in
flat timing, 1.01 ps apart against a tolerance of 1 ps. This record traces
that gap to the layout tool's timing model writer, and records the two trial
builds that led to the second build of Release 1.4. Both trials are the full
flow from one synthesis at 8 threads, in a folder of their own.

The model's gap
---------------

Flat timing and the model were compared again on signoff-09's views, with the
check's own constraints (``scripts/check_views.tcl``): the clocks, the scan
holds, the 5% derates and an input delay of 0 at the port. The worst setup
path from ``desc_valid`` falls at the port and ends at
``u_intake.desc_ready``. It runs through two full adders (``FAx1``), and in
the first it goes from pin B to the carry output CON and from CON to the sum
output SN, an arc between two outputs of the cell. The worst path for a
rising ``desc_valid`` goes from B to SN directly.

Setup constraint of ``desc_valid`` against ``clk`` at SS, flat timing against
the model's table, with the clock's slew at 0, in ps:

=====================  =======  =======  =======  =======  =======  =======
Slew at the port       0        5        10       20       40       80
=====================  =======  =======  =======  =======  =======  =======
Rising, flat           -10.873  -8.997   -7.169   -3.352   4.765    19.165
Rising, model          -10.87   -9.05    -7.22    -3.41    4.71     19.11
Falling, flat          -8.036   -6.288   -4.585   -0.913   6.960    22.084
Falling, model         -9.05    -7.36    -5.65    -1.98    5.89     21.02
=====================  =======  =======  =======  =======  =======  =======

The falling constraint is about 1.05 ps too small at every slew, while the
rising one agrees within 0.06 ps. The same comparison on every port bit of the
block, setup and hold at SS and FF (4,312 probes a corner), found no other gap
over 1 ps, and no other optimistic gap over 0.015 ps; elsewhere the model is
pessimistic by up to 0.63 ps, at outputs.

The small case ``tests/cases/model_carry_sum.v`` puts one ``FAx1`` between an
input and a register, with its carry output loaded as in the block.
``make views-model-case`` (``tools/model_case.tcl``) times it flat and on the
model that the writer makes of it:

.. code-block:: text

   model_case: a rise, setup slack 705.086 ps on the netlist, 705.330 ps on the model, gap +0.244 ps
   model_case: a fall, setup slack 700.595 ps on the netlist, 700.600 ps on the model, gap +0.005 ps

The worst path of the rising input runs B, CON, SN, and the model gives it
0.24 ps more slack than flat timing; the falling input's path runs B to SN and
agrees. The writer therefore undercounts paths through the carry-to-sum arc.
It has no setting for this (``write_timing_model`` takes a scene, a corner
and names only). Synthesis and repair now leave ``FAx1`` out, so that no
such arc is in the block.

Trial B1: no FAx1
-----------------

Synthesis without ``FAx1`` gave 63,250 cells and 18,149.5 um2 of cell area,
against 63,006 and 18,102.9 um2, and an estimated 1 ps to spare at 833 ps
against 3 ps; signoff-09's netlist held 150 ``FAx1``. The ECO stage delivered
``7_eco`` with setup +14.6 ps and hold +7.2 ps in its own timing, and the
views' model check passed, its largest gap -0.64 ps at ``ahb_hreadyout``. The
clock report read 60.2 ps of skew at SS on the clock tree stage, over the 60 ps
limit, and 59.7 ps routed.

The routed skew came from the ungated region's middle leaf tree
(``clk_ungated_1``), which the ECO stage's tuning left 9.0 ps early: its worst
pair ran from bank 0's answer queue to the crossbar's answer queue of core 0,
which that tree clocks. The tree's one pad drives 13 first buffers, and its
size moves the whole tree in large steps. Its middle of range on B1's routed
database, with only the pad's size changed, in ps:

==================  ======  ======  ======  ======  ======  ======  ======
Pad                 BUFx3   BUFx4   BUFx4f  BUFx5   BUFx6f  BUFx8   BUFx10
==================  ======  ======  ======  ======  ======  ======  ======
Middle of range     378.3   359.3   349.2   337.7   318.3   312.1   299.9
==================  ======  ======  ======  ======  ======  ======  ======

The other two ungated trees' medians lay near 349 ps. The tuning list held
only BUFx2, 3, 4, 5, 8, 12f, 16f and 24, so the step from BUFx4 to BUFx5 was
21.6 ps. The list now holds every buffer size of the kit that no bar takes
out (``flow/settings.tcl``).

Trial B2: every buffer size
---------------------------

=============================================  ===========  ======  ======  ========  =========
Build                                          Stage        Tap     Ins.    Skew      Hold WNS
=============================================  ===========  ======  ======  ========  =========
B1, no FAx1                                    clock tree                   60.2
B1                                             ECO                          59.7      +7.2
B2, no FAx1, every buffer size                 clock tree   163.4   366.5   58.0
B2                                             ECO          161.3   356.1   55.1      +5.8
=============================================  ===========  ======  ======  ========  =========

Tap, insertion (Ins.) and skew across all ``clk`` pairs at SS are in ps, from
the clock report, against 170, 380 and 60 ps; hold is the ECO stage's own
figure. B2's clock tree stage put a BUFx4f pad on ``clk_ungated_1``, and the
ECO left that tree 1.6 ps from the median of all leaf trees. Routed skew at FF
is 45.2 ps. The ECO stage delivered ``7_eco`` with setup +7.2 ps and hold
+5.8 ps in its own timing, 0 router markers, and the views' model check
passed with the same largest gap, -0.64 ps.

The idle power check on B2's routed database, against signoff-09's routed
figures (:doc:`power_04`), busy / idle in mW:

=============================  ===============  ===============
Group                          signoff-09       B2
=============================  ===============  ===============
Leaf, branch and pad buffers   13.365 / 1.976   13.146 / 2.021
Fine clock gates               1.662 / 0.145    1.703 / 0.162
Other logic                    3.795 / 0.582    3.760 / 0.643
Standard cells                 27.426 / 3.686   27.208 / 3.810
Idle over busy                 13.4%            14.0%
=============================  ===============  ===============

Busy power fell by 0.22 mW and idle power rose by 0.12 mW, to 14.0% of busy,
within the 15% that the specification requires. The two changes were not
measured apart, so the record does not split the rise between the adder
without ``FAx1`` and the clock tuning. The rows ``own:idle_power:idle_mw``
and ``own:idle_power:ratio`` of ``signoff/pending`` carry these figures.

``make views-all-ports`` on B2's views compared the models with flat timing
at every signal port, setup and hold: 4,312 probes a corner with a path, the
largest gap -0.64 ps at SS and -0.61 ps at FF, the most optimistic +0.009 ps at
SS, and 44 probes without a path in either (``ahb_htrans[0]`` and 21 bits of
``ahb_hwdata``, which the bridge does not read).

The pads' placement (B3)
------------------------

A clean build of B2's flow (commit 592d752), taken through the sign-off
command, failed its placement check on two overlaps: a pad resized to BUFx4f
overlapped a tap cell, and one resized to BUFx6f an end cap. The clock tree stage fixes its pads in
place (FIRM) after legalizing them, and the ECO stage's tuning resized them
without moving them, since the legalizer leaves fixed cells where they stand.
Every other check of that run passed, with setup +15.4 ps and hold +5.8 ps.
The ECO stage now lets each resized fixed cell move while it legalizes, fixes
it again, and checks the placement (``flow/eco.tcl``). On B2's route stage this
legalized 12 resized pads, and the sign-off placement check passed:

=============================================  ===========  ======  ======  ========  =========
Build                                          Stage        Tap     Ins.    Skew      Hold WNS
=============================================  ===========  ======  ======  ========  =========
B3, B2 with the pads legalized                 ECO          161.3   356.1   54.9      +7.2
=============================================  ===========  ======  ======  ========  =========

Routed skew at FF is 45.3 ps, and setup +7.6 ps in the stage's own timing.
The idle power check gave the same figures as B2's: busy 27.208 mW, idle
3.810 mW, 14.0%.

B3 is the flow of the second build of Release 1.4, run again from a clean
checkout as signoff-10.

The clock report's third pair class
-----------------------------------

B1's routed clock report stopped: it traced no pair of bank and core port
registers. signoff-09's report had traced 60 such pairs, bank 4 to core port
3, and on that layout every timing path from a bank register to a core port
register ends at a scan input, a bank register's ``QN`` into a core port
register's ``SI``; B1's layout has no such path. The
report's third class is now bank to crossbar, the banks' answers into the
crossbar's answer queues, which holds the block's worst pairs in signoff-09
and in both trials (:doc:`../doc/checks`). Its bad case is written from B2's
routed figures by ``scripts/clock_report_case.py``.

Not run: B1's idle power, which was stopped when B2 started, and a split of
B2's idle rise between its two changes.
