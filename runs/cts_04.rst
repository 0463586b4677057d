cts-04: leaf trees with a fine gate in every unit
=================================================

Release 1.3 gates register groups in every ``clk`` unit, 1,374 fine gates in
all, so that below a regional gate most registers sit behind a second gate.
Release 1.2's clock tree stage, run unchanged on the gated netlist at the new
outline, missed four of the clock report's targets on the clock tree stage:

.. code-block:: text

   clk pin to latest sink (insertion)                   380.0     384.8  dir_1  (over its budget)
   skew of any clk pair (every term)                     60.0      65.4  all clk pairs  (over its budget)
   MISSED typical: clock slew in dir_1 reaches 62.8 ps, over 60

The tree of each region, read from the stage's DEF (a script outside the
repository that walks every leaf tree), showed the causes:

* The placer leaves each fine gate beside its enable logic. On average a gate
  stood 6 to 15 um from the middle of its registers, and up to 95 um from the
  farthest of them: in directory bank 1 one gate drove two registers beside it
  and twelve 60 um away, with 76 ps of slew at SS.
* Within one leaf tree the leaf buffers' registers lay up to 31 ps apart (core
  port 0), which the tree builder does not even out and the flow did not
  touch. The fine gates were balanced only against the few registers that
  their tree drives directly.
* Every tree is padded to the latest, the fill region's west tree, behind the
  fill gate, a head buffer and a branch buffer.

Trials
------

Each trial is the clock tree stage alone from the same placement of the gated
netlist, at 4 threads, with the clock report on the stage's own wires. Trials
marked 8 ran at the release's 8 threads on the final netlist.

=====  ===============================================================  =========  =======  ======  ======
Trial  Change from the one before it, or from Release 1.2's stage       Insertion  Skew     Within  Missed
=====  ===============================================================  =========  =======  ======  ======
base   Release 1.2's stage                                              384.8      65.4     49.3    4
c1     Gates at their registers' middle, a tree behind each gate        over 520   -        -       stopped
       whose registers span over 30 um, sink clusters of 20, skew
       bound 15 ps
c4     Gates at their registers' middle, the tree builder as before     390.7      60.9     39.3    14
c5     c4, sink clusters of 20, skew bound 15 ps                        404.5      65.7     41.8    25
c6     c4, sink clusters of 20                                          383.2      59.6     45.5    4
c8     c6, regional gates LVT                                           383.9      70.9     51.5    8
c9     c8 without the cluster size                                      383.8      64.8     39.7    4
c11    c8, register groups evened out within each tree                  373.7      58.9     35.9    0
c12    c11 without the cluster size                                     381.5      61.5     37.4    6
c15    c11, ungated trees built in a call of their own                  over 389   -        -       stopped
8      c11, the head of the branches at the registers' middle           366.5      55.7     32.9    0
=====  ===============================================================  =========  =======  ======  ======

Insertion and skew are the worst at SS, in ps, and "Within" is the worst skew
within one region. c1's trees behind the gates made every tree wait for them.
A skew bound given to the tree builder (c5, and 10 ps in a further trial that
made the latest tree 382 ps) lengthened every tree. The option that keeps a
tree from waiting for a later one to spare hold cells changed nothing: the
trials with and without it wrote the same DEF.

The last step came from the final netlist, whose fill gate stood 98 um from
the west cluster of its registers, at the middle of its loads, where each fine
gate counts as one. The west branch then needed a repeater and its tree came
34 ps later than in c11. Placed at the middle of the registers, those behind
fine gates counted, the head stands 42 um from the west cluster.

Release 1.3
-----------

The stage now places each fine gate at the middle of its registers, swaps the
regional gates to ``ICGx4_ASAP7_75t_L``, builds the leaf trees with clusters of
up to 20 sinks, and evens out each tree's register groups (a leaf buffer's or a
fine gate's registers) towards the tree's median arrival in two rounds: each
group's driver is sized to come nearest, and a group still more than 4 ps early
gets a pad. The routed ECO stage sizes the group drivers again on the sign-off
extraction, in place of sizing the fine gates against their tree's direct
registers. On the first routed build that step was not yet in, and the routed
skew read 61.3 ps between directory bank 5's answer queue and the crossbar;
with it, 56.5 ps.

============================================  ==========  ==========
Figure (SS unless given)                      Limit       Routed
============================================  ==========  ==========
Latest register or SRAM                       380 ps      363.2 ps
Skew across all ``clk`` pairs, SS             60 ps       56.5 ps
Skew across all ``clk`` pairs, FF             60 ps       39.9 ps
Worst skew within a region                    60 ps       33.8 ps
============================================  ==========  ==========

These are the routed build of commit 28168d8 in a folder of its own, at 8
threads; the release figures are those of run signoff-08. The aim of 5 ps of
skew margin was met neither on the clock tree stage (55.7 ps) nor routed (56.5
ps). Not tried: clusters built apart for the ungated trees by a tree builder
call that keeps the other trees (c15 lengthened them), and useful skew.
