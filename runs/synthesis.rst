Synthesis: cell counts at 8 and 4 banks
=======================================

The first full synthesis of the RTL gave 86,209 cells at ``DIR_BANKS`` = 8, 5%
above the planned 82,000 and well below the 105,000 at which the bank logic
would be redesigned. At 4 banks the count fell by a quarter, not the third that
was expected, because the lifetime banks, the fill path and the core ports keep
their size. The SRAMs take 7,522 um2 at 8 banks (16 of them) and 4,770 um2 at
4 (12).

The figures below come from synthesis at the slow corner (RVT and LVT, SS,
0.63 V, 100 C) with ``constraints/func.sdc``, on the RTL of commit 4c23e64.
Timing is the synthesis estimate of the layout, and the SRAM views are typical
only, so every slack here is an estimate. Each netlist was proved equal to its
RTL with ``make equivalence``.

===========================  ==============  ==============
Figure                       8 banks         4 banks
===========================  ==============  ==============
Cells                        85,295          63,252
Registers                    19,973          15,839
Area, all cells              19,970.6 um2    14,339.5 um2
Area, standard cells         12,448.8 um2    9,569.6 um2
Area, SRAMs                  7,521.8 um2     4,769.9 um2
Regional clock gates         17              13
Setup slack, estimate        -5 ps           +2 ps
Run time (8 threads)         33 s            38 s
Equivalence check            proved, 17 s    proved, 10 s
===========================  ==============  ==============

The commands were::

    make synth
    make synth DIR_BANKS=4
    make equivalence
    make equivalence DIR_BANKS=4

At 4 banks the gates ``u_gate_dir_4`` to ``u_gate_dir_7`` drive nothing, and
synthesis removes them.

Output budgets and the estimated clock tree
-------------------------------------------

The first runs missed the 833 ps clock by 260 to 272 ps. The worst paths ran from the
reset synchronizers, through the gates that force the outputs low in reset, to
the core and memory-controller ports::

    Path from u_reset_sync.stage[1]$_DFF_PN0_/QN to core3_fill_tensor[3]:
      starts at 77.558, arrives at 379.066, is needed at 107.052, slack -272.013

The port budgets count from the mean clock arrival at the registers. Before
the clock tree is built, ``at_mean_arrival`` gives only the clock, so synthesis
counted each output budget from the clock pin and took its estimated 191 ps
tree off the time left after the register. An output then had about 105 ps in
place of about 430 ps. Because that miss was so large, synthesis gave up on the
clock as a whole, and the register-to-register paths were allowed to miss by as
much, down to -257 ps in the tracker and fill path.

The synthesis script now counts no tree above the regional gates, so port
budgets count from the register edge as sign-off counts them after the tree.
The tree behind each regional gate is still counted, which keeps the gate
enables about a leaf tree earlier than their region. The script also builds at
high effort. At 8 banks, on the same RTL:

===============================  ====================  ====================
Figure                           Before                After
===============================  ====================  ====================
Setup slack, estimate            -213 ps               -5 ps
Worst path                       reset to core0 ready  fill retire pointer
Cells                            89,603                85,295
Area, all cells                  20,071.9 um2          19,970.6 um2
Run time                         14 s                  33 s
===============================  ====================  ====================

Earlier counts
--------------

The counts moved by a few percent as the RTL was finished. The very first full
synthesis ran on the working tree after commit 00b2ce5, with the AHB bridge
and the register block not yet committed, the stock estimate and medium effort:

==================================  ===========  =============
Run                                 Cells        Area
==================================  ===========  =============
8 banks, first run                  86,209       19,748.3 um2
8 banks, gates without dont_touch   86,616       19,762.4 um2
4 banks                             66,878       14,227.0 um2
==================================  ===========  =============

What was not checked
--------------------

No timing here comes from a placed or routed design. At 8 banks the remaining
misses are the fill buffer's retire pointer and ready flag (-5 and -3 ps) and
the crossbar's bank pointers into directory bank 7 (under 1 ps). The
reset-forced outputs of the core ports keep 4 ps. The synthesis log still warns that two reads in the crossbar
can pass the end of a five-entry array, and that the AHB bridge's toggles have
no reset, so a four-state simulation can see x there.
