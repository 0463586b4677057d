power-01: standard-cell power recovery for Release 1.2
======================================================

Release 1.1 (signoff-05) drew 44.44 mW of standard-cell power in the busy
window of the sustained workload and 6.43 mW (14.5%) in its idle window. Release
1.2 aims at 40.0 mW busy, 4.8 mW idle and at most 12% of busy, with every
Release 1.1 target held. This record gives each step, by cause, with its
figures by group before and after.

Breakdown
---------

``make idle-power`` now splits both windows by group and kind: clock pins of
flops and SRAMs, the clock trunk, the regional and fine clock gates, pads, leaf
and branch buffers, the flops of each unit, other logic, and leakage by
threshold voltage (:doc:`../doc/checks`). On the layout of signoff-05 the
largest causes were:

* The clock leaf buffers and pads, 13.15 mW busy and 1.97 mW idle, most of it
  switching on the leaf nets.
* The clock pins of the flops behind the regional gates while the gates are
  open (directory banks 9.54 mW, core ports 6.99 mW, fill 3.60 mW, tracker
  2.95 mW). Internal power is 98% of each of these groups.
* The 2,305 ungated flops, which draw the same power in both windows: the intake
  1.60 mW, the crossbar 0.65 mW, the CSRs 0.48 mW. Of the intake's, 0.33 mW is
  its descriptor queue and of the core ports' idle 0.43 mW, 0.39 mW is their
  request queues, all on ``clk`` with a load enable.
* Leakage, 0.023 mW in the busy window at the typical corner: 0.0127 mW from
  91,206 RVT cells and 0.0105 mW from 6,483 LVT cells, no SLVT.

Trials on the clock tree stage
------------------------------

Each trial below is the full flow to the clock tree stage in a folder of its
own, at 4 threads, with the idle power check on the stage's netlist and wires
estimated from the placement (``make idle-power CHECK_STAGE=5_cts
CHECK_SPEF=``). Figures on this stage read about 6% below the routed ones
(41.92 mW against 44.44 mW busy for Release 1.1), so the trials are compared
with each other only. The utilization is that of the own check on the
floorplan, taps included, against the 61 to 63% band at the fixed die.

=====  ===========================================================  ==========  ==========  =====  ===========
Trial  Fine clock gates                                             Busy (mW)   Idle (mW)   Idle   Utilization
=====  ===========================================================  ==========  ==========  =====  ===========
base   none (Release 1.1 RTL and synthesis)                         41.92       6.06        14.4%  62.28%
E      synthesized in the intake, CSRs and crossbar (138 gates)     40.62       4.99        12.3%  61.62%
E+Q    E, and RTL gates on each intake and core port queue entry    39.43       4.12        10.5%  61.46%
       (150 gates)
I+Q    E+Q without the crossbar's gates (81 gates)                  39.82       4.30        10.8%  61.72%
A      E+Q, and synthesized in the tracker (252 gates)              37.57       3.88        10.3%  60.86%
full   E+Q, and synthesized in every unit (1,245 gates)             26.83       3.70        13.8%  56.45%
=====  ===========================================================  ==========  ==========  =====  ===========

By group, busy / idle in mW:

=========================  ============  ============  ============  ============  ============  ============
Group (load / idle, mW)    base          E             E+Q           I+Q           A             full
=========================  ============  ============  ============  ============  ============  ============
clock trunk                0.10 / 0.10   0.10 / 0.10   0.10 / 0.10   0.10 / 0.10   0.10 / 0.10   0.10 / 0.10
regional gates             0.03 / 0.01   0.03 / 0.01   0.03 / 0.01   0.03 / 0.01   0.03 / 0.01   0.03 / 0.01
fine clock gates           0.00 / 0.00   0.17 / 0.10   0.18 / 0.10   0.07 / 0.05   0.26 / 0.11   1.37 / 0.12
pads                       0.09 / 0.04   0.14 / 0.05   0.17 / 0.09   0.15 / 0.08   0.13 / 0.04   0.19 / 0.05
branch buffers             0.15 / 0.08   0.17 / 0.08   0.13 / 0.06   0.15 / 0.05   0.16 / 0.08   0.12 / 0.06
leaf buffers               10.51 / 1.50  11.92 / 1.95  11.32 / 1.71  10.70 / 1.69  11.37 / 1.70  11.87 / 1.56
other logic                4.10 / 0.70   3.73 / 0.75   3.78 / 0.81   3.70 / 0.71   3.72 / 0.67   3.74 / 0.73
flops u_ahb_bridge         0.15 / 0.15   0.14 / 0.14   0.14 / 0.14   0.14 / 0.14   0.14 / 0.14   0.03 / 0.03
flops reset synchronizers  0.03 / 0.03   0.03 / 0.03   0.03 / 0.03   0.03 / 0.03   0.03 / 0.03   0.03 / 0.03
flops g_core               6.98 / 0.43   6.95 / 0.43   6.62 / 0.04   6.62 / 0.04   6.61 / 0.04   3.53 / 0.04
flops g_dir                9.54 / 0.00   9.53 / 0.00   9.54 / 0.00   9.53 / 0.00   9.53 / 0.00   1.30 / 0.00
flops g_life               0.01 / 0.00   0.01 / 0.00   0.01 / 0.00   0.01 / 0.00   0.01 / 0.00   0.00 / 0.00
flops u_csr                0.48 / 0.48   0.17 / 0.17   0.17 / 0.17   0.17 / 0.17   0.17 / 0.17   0.17 / 0.17
flops u_dir_xbar           1.61 / 0.65   0.38 / 0.30   0.39 / 0.30   1.60 / 0.65   0.38 / 0.30   0.38 / 0.30
flops u_fill               3.61 / 0.10   3.58 / 0.10   3.58 / 0.10   3.57 / 0.10   3.56 / 0.10   2.59 / 0.10
flops u_intake             1.58 / 1.60   0.62 / 0.61   0.30 / 0.28   0.30 / 0.28   0.30 / 0.28   0.30 / 0.28
flops u_tracker            2.96 / 0.20   2.95 / 0.20   2.95 / 0.19   2.95 / 0.19   1.07 / 0.13   1.07 / 0.13
standard cells             41.92 / 6.06  40.62 / 4.99  39.43 / 4.12  39.82 / 4.30  37.57 / 3.88  26.83 / 3.70
=========================  ============  ============  ============  ============  ============  ============

What the trials show:

* Synthesis alone gates the intake, CSR and crossbar groups (E), but leaves the
  intake's descriptor queue and the core ports' request queues, whose writes
  follow a port valid that it judges too late to gate. Gates written in the RTL
  for each queue entry (E+Q) take the intake to 0.28 mW and the core ports to
  0.04 mW idle.
* Every further gate pays in power but removes an enable multiplexer from the
  starting utilization. The die is fixed at 34,266 um2, so the tracker's gates
  (A) take the floorplan to 60.86% and gating every unit to 56.45%, both under
  the 61% floor. The busy target is bound by that floor: 39.43 mW on this stage
  is about 41.8 mW routed.
* The leaf buffers draw 0.8 to 1.4 mW more in the busy window with fine gates
  than without, with 17 to 44 more of them. The cause was not traced further.

Other causes
------------

* **Clock network.** A trial of the clock tree stage drove the fill region's
  two branches from the fill gate itself, without the head buffer, to shorten
  the east branch that every other tree is padded to. Its branches came 10 and
  25 ps later, so it was taken out; its build was not kept. The pads draw
  0.15 mW busy, so removing them all would not reach the busy target. The clock
  tree was balanced again for skew instead (:doc:`cts_03`).
* **Leakage.** All standard-cell leakage is 0.022 mW at the typical corner in
  the busy window of signoff-06, 0.013 mW in 91,008 RVT cells and 0.009 mW in
  4,395 LVT cells. Moving every LVT cell to RVT could save at most 0.009 mW,
  0.02% of the busy power, so the step was not run. The shares are 95.4% RVT,
  4.6% LVT and no SLVT, against 93.4%, 6.6% and none in signoff-05.
* **Idle data switching.** The testbench's memory controller drives random
  words on ``mc_fill_data`` while it offers no beat. On the database of
  signoff-06, with the workload's dump and the sign-off extraction, the 256
  input buffers draw 0.129 mW in the idle window and the 256 cells they drive
  0.119 mW, against 0.042 and 0.040 mW in the busy window. The fill data
  register ``u_fill.in_data_q`` draws 0.078 mW idle, all of it internal power
  at its clock and data pins, with no output switching: nothing loads it while
  the fill gate is closed. This was measured once, with a script outside the
  repository that sums the layout tool's power of those cells, and is not
  repeated by any check.

Release 1.2
-----------

The release is I+Q with each RTL queue gate split to 16 registers (101
gates), on the clock balance of :doc:`cts_03`. Routed, on the ECO stage with
the sign-off extraction, the idle power check of signoff-06 against that of
signoff-05, busy / idle in mW:

=============================  ===============  ===============
Group                          signoff-05       signoff-06
=============================  ===============  ===============
Leaf, branch and pad buffers   13.145 / 1.974   13.641 / 2.441
Clock trunk                    0.146 / 0.146    0.145 / 0.145
Regional gates                 0.033 / 0.008    0.038 / 0.008
Fine clock gates               none             0.091 / 0.070
Other logic                    4.184 / 0.679    3.864 / 0.640
Intake flops                   1.585 / 1.596    0.303 / 0.283
Crossbar flops                 1.606 / 0.652    1.606 / 0.652
CSR flops                      0.479 / 0.479    0.173 / 0.170
Core port flops                6.987 / 0.426    6.623 / 0.038
Tracker flops                  2.952 / 0.196    2.948 / 0.196
AHB bridge flops               0.142 / 0.142    0.136 / 0.136
Fill flops                     3.602 / 0.101    3.572 / 0.099
Reset synchronizers            0.028 / 0.028    0.028 / 0.028
Directory bank flops           9.538 / 0.003    9.537 / 0.003
Lifetime bank flops            0.007 / 0.000    0.007 / 0.000
Standard cells                 44.435 / 6.431   42.711 / 4.908
SRAMs, left out (estimate)     47.861 / 2.062   47.970 / 2.062
=============================  ===============  ===============

Busy power fell by 1.72 mW and idle power by 1.52 mW, to 11.5% of busy. Both
mW targets are missed, the busy one by 2.71 mW and the idle one by 0.11 mW,
and stand in ``signoff/pending``. Three attempts bound them: gating the
crossbar too (E+Q) broke the skew target, gating the tracker too (A) and
gating every unit (full) broke the 61% floor of the starting utilization. The
starting utilization of the release is 61.78%.
