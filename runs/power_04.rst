power-04: registers of the ungated units taken off the idle clock
=================================================================

Release 1.3 (signoff-08) drew 27.90 mW of standard-cell power in the busy
window and 4.35 mW in the idle window, 15.6% of busy, above the 15% that the
specification requires. :doc:`power_03` found most of the idle power in the
leaf tree of the ungated region, whose buffers toggle in every idle cycle
because their sinks include registers that load every cycle.

Registers clocked in the idle window
------------------------------------

``make idle-registers`` on the clock tree stage of the Release 1.3 flow
(commit e2d5c98, built again from a clean folder) lists every flop of the
ungated units with its clock path and its activity in the workload's idle
window (6,439.8 to 7,440.6 ns, 1,201 cycles). 609 flops see every clock edge
of the window, and none of them changes its value there: every one reloads
what it holds.

=====================  =====  ==========================================  ==========================
Unit                   Bits   Groups clocked in idle (bits)               Why the clock reaches them
=====================  =====  ==========================================  ==========================
Crossbar               195    ``bank_mask`` (40), ``source_mask`` (40),   No gate: synthesis keeps
                              ``coming_target`` (40), counts and read     their enables as
                              pointers (30), ``source_answer_valid`` (5)  multiplexers (below).
                              ``head_target`` (40)                        Fine gates open in idle
Intake                 125    Lifetime operation (44), ``life_valid``     No enable in the RTL;
                              (4), queue and walk state (about 50),       small or late enables
                              ``release_count`` bits (8), event flags
CSRs                   105    ``rsp_q`` (33), ``step_q`` (28), counter    No enable in the RTL for
                              low bits (28), ``cause_q`` (7),             steps, causes and counter
                              ``irq_status`` (7)                          low bits
Tracker                84     ``free`` (32), ``credit_one_q`` (32),       Enable from the late
                              credit and done registers (20)              credit take
AHB bridge (``hclk``)  46     Bridge state and synchronizers              Synchronizers, 1-bit flags
Core ports             24     6 a port: queue counts and flags            1-bit flags
Fill path              12     Input registers of the memory port          Enable from a port input
Reset synchronizers    18     Two stages each                             No enable by design
=====================  =====  ==========================================  ==========================

The table decides the step. The intake's lifetime operation and the CSRs'
steps, causes, counter low bits and interrupt status reload their own value in
idle and have a valid to load on. The synchronizers stay on the clock: they
must sample every cycle.

Step 1: load enables in the RTL
-------------------------------

The intake's lifetime operation register loads only in a cycle that grants an
operation, and ``life_valid`` still loads every cycle. The CSR steps and causes
load only while they or their next value are not zero, a counter's low bits
only on a write or a step, and the interrupt status only on a cause or a write
(:doc:`../doc/specification`, Fine clock gates). Synthesis gates them: 17 more
fine gates (1,378 to 1,395), and 96 fewer flops on the ungated tree. The
testbench passes all 12 runs on the RTL, and a review of the change alone found
no difference at the ports (rows H1 to H3 of :doc:`../doc/design_review`).

Clock tree stage, ``make idle-power CHECK_STAGE=5_cts CHECK_SPEF=`` with wires
estimated from placement, mW:

===========================  ======================  ======================
Figure                       Release 1.3 flow        Step 1
===========================  ======================  ======================
Busy, standard cells         26.512                  26.061
Idle, standard cells         4.045                   3.458
Idle / busy                  15.3%                   13.3%
Leaf buffers, idle           2.141                   1.684
Ungated tree cells, idle     2.325 (194 leaf         1.870 (106 leaf
                             buffers, 140 fine       buffers, 156 fine
                             gates)                  gates)
Intake flops, idle           0.190                   0.129
CSR flops, idle              0.159                   0.074
Crossbar flops, idle         0.296                   0.295
Flops clocked in idle        609                     513
===========================  ======================  ======================

The ungated region's clock cells by kind (``make clock-power`` on the same
stages), busy / idle in mW:

=====================  =====================  =====================
Kind                   Release 1.3 flow       Step 1
=====================  =====================  =====================
Leaf buffers           194: 2.109 / 2.109     106: 1.642 / 1.642
Branch buffers         5: 0.052 / 0.052       5: 0.056 / 0.056
Pads                   3: 0.036 / 0.036       4: 0.040 / 0.040
Fine clock gates       140: 0.153 / 0.129     156: 0.162 / 0.132
Ungated region         2.349 / 2.325          1.900 / 1.870
=====================  =====================  =====================

Idle power fell by 0.59 mW, most of it in the ungated leaf tree, which lost 88
of its 194 leaf buffers with the 96 flops that they drove. Busy power fell by
0.45 mW, so the step adds no busy power.

Step 2: enables the crossbar and the tracker cannot take
--------------------------------------------------------

The crossbar's registers on ``clk`` and the tracker's credit registers are the
largest groups left. Their enables were written out in the RTL in trials:
the crossbar's counts, pointers and targets on a push or a queue that is not
empty, its answer queues on an answer request or a queue that is not empty; the
tracker's free vector and credit on a walk, a return, a completion or the cycle
after one. Synthesis gated none of the crossbar's 155 bits and 6 of the
tracker's 76, and the trial crossbar netlist had 520 more cells. It reports
these bits among the registers whose enables keep their multiplexers (SEQ-011,
"160 register bits are kept"). A trial with the synchronous reset taken off the
crossbar's ``bank_mask`` gave that group its gate, with the same enable. The
resets stay, because the four-state check and the arbiters' first grant after
reset depend on them, so the trials were taken out.

Step 3: a leaf tree of its own for the ungated region
-----------------------------------------------------

The ungated region's three leaf trees were built in a tree builder call of
their own with clusters of 40 sinks, after the call that builds the gated
trees. The ungated trees came out with 73 leaf buffers against 80, but the
first call, without the ungated nets, built the fill region's west tree with
87.4 ps of skew against 13.8 ps, as cts-04's c15 had found. The trial was
stopped at that point and taken out.

Idle power against the targets
------------------------------

Step 1 alone takes the clock tree stage to 13.3% of busy, inside the 15% that
the specification requires and the 14% that routing needs, and to 3.46 mW,
inside 3.6 mW. Step 4 of the plan, an activity gate for the crossbar, is left
out, since the 15% is met without it. The 12% aim stays open in
``signoff/pending``, with the attempts above and those of :doc:`power_03`.

Routed
------

On the delivered ECO stage with the sign-off extraction, in the idle power check
of run signoff-09, against signoff-08, busy / idle in mW:

=============================  ===============  ===============
Group                          signoff-08       signoff-09
=============================  ===============  ===============
Leaf, branch and pad buffers   13.690 / 2.483   13.365 / 1.976
Clock trunk                    0.152 / 0.152    0.149 / 0.149
Regional gates                 0.035 / 0.008    0.042 / 0.008
Fine clock gates               1.654 / 0.148    1.662 / 0.145
Other logic                    3.803 / 0.588    3.795 / 0.582
Crossbar flops                 0.379 / 0.296    0.379 / 0.296
Intake flops                   0.209 / 0.190    0.149 / 0.129
CSR flops                      0.162 / 0.159    0.087 / 0.074
Tracker flops                  0.549 / 0.128    0.549 / 0.128
Standard cells                 27.899 / 4.351   27.426 / 3.686
Idle over busy                 15.6%            13.4%
=============================  ===============  ===============

Idle power fell by 0.67 mW to 3.69 mW, 0.09 mW above the 3.6 mW aim, and idle
is 13.4% of busy, inside the 15% that the specification requires and above the
12% aim. Busy power fell by 0.47 mW. ``make idle-registers`` on the same build
counts 513 flops of the ungated units clocked in the idle window, none of which
changes there, and ``make clock-power`` 106 leaf buffers in the ungated region.
The crossbar (195 flops) and the tracker (84) hold most of what is left.

Not run: the activity gate for an ungated unit (step 4 of the plan), since idle
stayed under 15% of busy without it.
