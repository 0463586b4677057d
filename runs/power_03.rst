power-03: clock gating in every unit for Release 1.3
====================================================

Release 1.2 (signoff-06) drew 42.71 mW of standard-cell power in the busy
window of the sustained workload and 4.91 mW in its idle window. Release 1.3
aims at 32.0 mW busy, 3.6 mW idle and at most 12% of busy. Its trials in
:doc:`power_01` had found most of the busy power in the clock pins of the flops
under the regional gates, and gating every unit had taken the clock tree
stage's busy power from 39.43 to 26.83 mW. That step was left out only because
the die was held. The outline now follows the gated netlist at 62% starting
utilization (``doc/specification.rst``, Outline).

Gating
------

Synthesis gates every ``clk`` unit, and the AHB bridge, on the registers' own
load enables, at most 16 registers a gate. The two RTL queue gates of Release
1.2 stay. No RTL changed.

==============================  =========  ==========  ===================  ==============
Netlist                         Cells      Area (um2)  Fine gates           Floorplan
==============================  =========  ==========  ===================  ==============
Release 1.2                     82,876     19,841      101                  61.78%, old die
Every unit, 8 bits or more      64,285     18,171      1,256                61.53% (no taps)
Also 4 bits in every unit       62,696     18,100      1,364                not laid out
Release 1.3: 8 bits under the   62,868     18,096      1,378                61.68%
regional gates, 2 bits in the
intake, CSRs, crossbar and
AHB bridge
==============================  =========  ==========  ===================  ==============

Areas are synthesis's, SRAMs included; the floorplan column is ``make
utilization`` with taps, except where marked. Groups of 8 bits are kept under
the regional gates because those units are clocked only while they work: the
synthesis trial with 4 bits in every unit added 108 gates for 71 um2 of
multiplexers, and it was not laid out, so its power is not known. In the
ungated units and the bridge, which are clocked through the idle window,
groups of 2 bits were taken. On the clock tree stage they took the intake's
idle flop power from 0.28 to 0.19 mW and the bridge's from 0.14 to 0.03 mW; the
CSRs' moved from 0.17 to 0.16 mW, and the crossbar's stayed at 0.30 mW, since
its remaining registers load every cycle.

Clock tree stage
----------------

Each row is the full flow to the clock tree stage with the idle power check on
the stage's netlist and wires estimated from the placement (``make idle-power
CHECK_STAGE=5_cts CHECK_SPEF=``), standard cells in mW. The clock tree changes
are those of :doc:`cts_04`.

=====================================================  ==========  ==========  =====  ==============
Trial                                                  Busy        Idle        Idle   Ungated tree,
                                                                                      idle
=====================================================  ==========  ==========  =====  ==============
Release 1.2 (signoff-07's clock tree stage)            40.73       4.61        11.3%  n/a
Every unit at 8 bits, Release 1.2's clock stage (t1)   27.01       3.94        14.6%  1.91
t1 with cts-04's c6 tree (sink clusters of 20)         27.37       4.10        15.0%  2.06
cts-04's c8 (c6, LVT regional gates)                   26.95       4.17        15.5%  2.08
cts-04's c11 (c8, register groups evened out)          26.95       4.16        15.4%  2.11
Release 1.3 netlist on c8's tree (s2)                  26.72       4.18        15.7%  2.40
c11 with sink clusters up to 80 um wide (c16)          25.81       3.71        14.4%  1.89
c16 with clusters of 32 sinks (c17)                    26.01       3.73        14.3%  n/a
=====================================================  ==========  ==========  =====  ==============

Busy power falls by a third, from the flops under the regional gates. Idle
power is now mostly the clock tree of the ungated region: its leaf buffers
drive about 590 registers that load every cycle and 140 fine gates, and they
toggle in every idle cycle, about 2 mW of the 4 mW.

Attempts on the idle target
---------------------------

Three attempts were made on the idle window, each from its own cause:

* Gating every unit (t1 against Release 1.2's clock stage): idle 4.61 to 3.94
  mW on the clock tree stage. The crossbar's idle flop power fell from 0.65 to
  0.30 mW and the tracker's from 0.20 to 0.13 mW.
* Groups of 2 bits in the ungated units and the AHB bridge: about 0.2 mW less
  in their flops, as above, but the ungated tree, whose sinks they hardly
  change, stayed the largest item.
* Wider sink clusters in the leaf trees (c16, c17): 0.45 mW less idle power
  than c11 and 1.1 mW less busy power, since the ungated tree needs fewer leaf
  buffers. On the clock tree stage the skew across all ``clk`` pairs rose from
  55.7 to 59.9 ps (c16) and 61.3 ps (c17), within-region skew in directory
  bank 4 to 46.3 ps, with no margin for routing, so the step was taken out.

The sink clusters of 20 that the skew needs make the ungated tree larger than
the tree builder's own clusters (t1), which costs about 0.15 to 0.2 mW of idle
power. The idle target stays open in ``signoff/pending`` with the release's
figure, and the idle ratio with it: busy power fell much faster than idle.

Release 1.3
-----------

Routed, on the ECO stage with the sign-off extraction, in the idle power check
of run signoff-08, against signoff-06, busy / idle in mW:

=============================  ===============  ===============  ===========
Group                          signoff-06       signoff-08       Fine gates,
                                                                 1.3
=============================  ===============  ===============  ===========
Leaf, branch and pad buffers   13.641 / 2.441   13.690 / 2.483
Clock trunk                    0.145 / 0.145    0.152 / 0.152
Regional gates                 0.038 / 0.008    0.035 / 0.008
Fine clock gates               0.091 / 0.070    1.654 / 0.148    1,378
Other logic                    3.864 / 0.640    3.803 / 0.588
Intake flops                   0.303 / 0.283    0.209 / 0.190    79
Crossbar flops                 1.606 / 0.652    0.379 / 0.296    69
CSR flops                      0.173 / 0.170    0.162 / 0.159    16
Core port flops                6.623 / 0.038    3.516 / 0.038    212
Tracker flops                  2.948 / 0.196    0.549 / 0.128    166
AHB bridge flops               0.136 / 0.136    0.032 / 0.032    9
Fill flops                     3.572 / 0.099    2.434 / 0.098    90
Reset synchronizers            0.028 / 0.028    0.028 / 0.028
Directory bank flops           9.537 / 0.003    1.253 / 0.003    655
Lifetime bank flops            0.007 / 0.000    0.003 / 0.000    82
Standard cells                 42.711 / 4.908   27.899 / 4.351
SRAMs, left out (estimate)     47.970 / 2.062   47.780 / 2.062
=============================  ===============  ===============  ===========

The fine gates are counted by the unit of the registers behind them (``make
clock-power``). Release 1.2's 101 were in the intake, the CSRs and the core
ports' queues; they were not counted by unit. Of the AHB bridge's 9, 4 are on
``hclk``. Busy power fell by 14.81 mW to 27.90 mW, inside the 32.0 mW target,
and the ``own:idle_power:load_mw`` row leaves ``signoff/pending``. Idle power
fell by 0.56 mW to 4.35 mW, 0.75 mW over the 3.6 mW target, and idle is 15.6%
of busy against 12%. Both stay in ``signoff/pending``. Every unit gated paid:
the smallest saving was the CSRs' 0.01 mW in each window. Leakage rose from
0.022 to 0.033 mW in the busy window, since every fine gate is sized among the
LVT ICG cells (LVT share 10.4%).

These figures are from the routed build of commit 28168d8 in a folder of its
own, whose clock tree stage and layout run signoff-08 repeated exactly, and
from run signoff-08's own idle power check.

Not run: a leaf tree for the ungated region built apart from the others with
its own cluster size, on a tree builder call that keeps the gated trees (the
trial with two calls, cts-04's c15, lengthened the trees); moving the ungated
registers that load every cycle behind an enable in the RTL.
