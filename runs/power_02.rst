power-02: where the clock network's idle power went in Release 1.2
===================================================================

Release 1.2's leaf, branch and pad buffers drew 0.50 mW more in the busy window
and 0.47 mW more in the idle window than Release 1.1's (:doc:`power_01`), which
is more than the 0.11 mW by which the idle target is missed. This record traces
that rise by clock region.

Method
------

``make clock-power`` (``scripts/clock_power.py``, :doc:`../doc/checks`) walks
each region's tree from its regional gate, from the ungated tap
``clk_ungated`` or from the ``hclk`` scan multiplexer down to the sinks, and
sums the typical-corner power of every clock cell by region and kind on the
workload's dump that the idle power check leaves behind. Both layouts were
measured with the same script:

* Release 1.2: the build of run signoff-07 (:doc:`signoff_07`), commit
  ``3ff2d5d``, whose idle power check gave 42.711 / 4.908 mW.
* Release 1.1: commit ``7e908f6`` rebuilt on the same machine with ``make
  idle-power`` from a clean clone, which gave 44.435 / 6.431 mW, the figures of
  signoff-05.

In both, the sum over the regions and the trunk agreed with the layout tool's
own clock group within 0.002 mW (13.914 / 2.663 mW and 13.324 / 2.128 mW). The
tree's structure was read from the same databases with a short walk in the
layout tool that was run by hand and is not kept in the repository.

Clock power by region
---------------------

Busy / idle in mW, typical corner, estimates (the SRAM clock pin loads come
from their typical-only views):

=================  ================  ================  ======================
Region             Release 1.1       Release 1.2       Change
=================  ================  ================  ======================
ungated            1.936 / 1.936     2.493 / 2.472     +0.557 / +0.536
fill               2.906 / 0.002     2.869 / 0.002     -0.037 / 0
core_0 to core_3   3.487 / 0.004     3.445 / 0.004     -0.042 / 0
dir_0 to dir_7     4.809 / 0.008     4.924 / 0.008     +0.115 / 0
life_0 to life_3   0.009 / 0.004     0.009 / 0.004     0 / 0
hclk               0.032 / 0.032     0.032 / 0.032     0 / 0
trunk              0.146 / 0.146     0.145 / 0.145     0 / 0
all clock cells    13.324 / 2.128    13.914 / 2.663    +0.590 / +0.535
=================  ================  ================  ======================

The 1.2 ungated figure includes its 101 fine clock gates (0.091 / 0.070 mW);
without them the ungated tree's buffers rose by 0.466 mW in both windows. The
gated regions are closed in the idle window, so the whole idle rise is the
ungated tree's.

The ungated tree
----------------

======================================  ===================  =====================
Figure                                  Release 1.1          Release 1.2
======================================  ===================  =====================
Registers in the region                 2,305                2,305 (1,329 behind
                                                             fine gates)
Sinks on the tree                       2,305 registers      976 registers and
                                                             101 fine gates
Buffers below ``clk_ungated``           134                  171
Levels of buffers                       5                    6
Buffers that drive sinks                107                  128
Sinks a sink-driving buffer             21.5                 8.4
Buffers driving 1 or 2 sinks            0                    28
Leaf buffers by size                    80 BUFx8, 29         15 BUFx8, 101
                                        BUFx12f, 13          BUFx12f, 27 BUFx16f,
                                        BUFx16f, 4 BUFx24    15 BUFx24, 4 BUFx4
Leaf buffers, busy and idle             1.777 mW             2.281 mW
======================================  ===================  =====================

Cause
-----

The fine gates took 1,329 of the ungated registers off the tree, yet the tree
grew by 37 buffers and one level, and its leaf buffers moved from BUFx8 to
BUFx12f. Of the 101 fine gates, 65 hang on buffers of the fourth level and 34
on the fifth, one or two levels above the registers' own leaf buffers, and 21
buffers drive both buffers and fine gates. The result is a tree of many small
clusters: 28 buffers drive one or two sinks, and the sink-driving buffers drive
8.4 sinks on average against 21.5 in Release 1.1. The clock tree stage's log
reports no lift of a fine gate in this layout and 2 pads ahead of gates, so the
gates' other places come from
the tree builder itself, which took them as sinks with their larger clock pins;
which of the balance steps of :doc:`cts_03` then moved the leaf buffers from
BUFx8 to BUFx12f was not traced step by step. Every one of these buffers
toggles in the idle window, since the ungated tap is never gated.

What this leaves open
---------------------

No change was made from this record. A tree built for the ungated registers
and the fine gates together with the gates' delay in its balance, or fine gates
driven from the ungated tap's first levels with the direct registers on the
smaller BUFx8 leaves of Release 1.1, would aim at the 0.47 mW; the idle target
is missed by 0.11 mW. Either changes the ungated region's arrivals, and the
block's worst skew pairs run from the fill region to the intake's queue
entries behind fine gates in that region, with 5.9 ps of margin at SS
(:doc:`signoff_06`). It needs its own clock balance run and a whole sign-off
run, and was not started.
