cts-02: the clock tree stage on the current netlist
===================================================

This run took the netlist with the RTL timing fixes (placed WNS -24.2 ps,
TNS -38.5 ps, hold +9.2 ps) through ``make clock-report`` in a trial folder,
with the stage as committed: the scan clock mux at the clk pin, a root buffer,
the spine and three ribs on M6 and M7 at double width and spacing, the 17
gates at the middle of their regions, branch buffers for the two fill groups
and the three ungated groups, leaf trees built below them and balanced by
pads, then repair of setup and hold at both corners.

.. image:: clock_tree.png

The picture shows the trunk in black, each gate as a square in the colour of
its registers (every third one drawn), and the SRAMs in grey. The ungated
registers are left out. The stage added 14 trunk, branch and scan clock
buffers, 60 pads and 892 leaf buffers, hclk's included, and ``scan_en`` kept
its buffer tree from placement (1,154 buffers, 19 levels, fanout 46 at most).

Clock report
------------

``make clock-report`` read the stage's DEF and its own wire estimate:

.. code-block:: text

   between regions, setup skew 50.7: u_dir_xbar.head_target[36]/CLK to g_dir[4].u_dir_bank.d1_look[13]/CLK, CRPR 13.6
   between regions, hold skew -51.3: g_dir[0].u_dir_bank.answer_request[3]/CLK to u_dir_xbar.out_answer[3][1]/CLK, CRPR 13.6
   6710780 register pairs traced; the timer's own setup skew is 50.7
   clk registers behind a regional gate: 17869 of 20811, 85.9%
   clock_report: every target met

==========  ==========  ===========  ===========  ===========  ===========
Region      Gate pin    Latest,      Latest,      Skew within  Skew within
            (slow)      slow         fast         (slow)       (fast)
==========  ==========  ===========  ===========  ===========  ===========
core_0..3   140 to 150  345 to 349   208 to 216   16 to 20     11 to 17
dir_0..7    148 to 160  340 to 350   208 to 217   14 to 26     12 to 22
life_0..3   146 to 150  345 to 347   205 to 212   10 to 12     8 to 10
fill        140         348          218          23           21
ungated     n/a         355          211          42           24
hclk        n/a         93           54           5            3
==========  ==========  ===========  ===========  ===========  ===========

Skew within a region is the larger of its setup and hold figures. The
ungated region is the widest, because its three groups lie apart below one
tap and their common point sits about 200 ps above the registers, so the 5%
derates alone make 20 ps of it. The worst pairs across regions run between
the crossbar, which is ungated, and the directory banks. The share of gated
registers is 85.9% against the 85% floor, since 2,942 registers (14.1%) are
ungated in this netlist where the plan expected about 7%.

Timing
------

======================  ===========  ===========  ==============  ==============
Figure                  Placement    After tree   After repair,   After repair,
                        (slow)       (slow)       slow            fast
======================  ===========  ===========  ==============  ==============
Setup WNS               -24.2        -40.4        +4.0            +170.4
Setup TNS               -38.5        -71.8        0               0
Hold WNS                +9.2         -51.9        +25.5           +7.1
Cell area (um2)         22,374       n/a          22,916          22,916
======================  ===========  ===========  ==============  ==============

The tree costs setup mostly where the ungated crossbar and intake launch
into later regions. Repair inserted 3,689 hold buffers for 1,500 ends, nearly
all of them scan inputs (1,490 scan inputs are now driven by a buffer),
resized 11,756 cells (6,528 of them to another threshold voltage) and rebuilt
some logic. The stage took 74 to 84 s and 2.0 GB on 8 threads, and the
report took 3 to 4 minutes for three corners.

Routed check
------------

The route stage ran on this tree in the same trial folder in 23 s, with no
router violations, no unrouted net and a legal placement (setup WNS -4.6 ps
and hold +17.9 ps on extracted wires at the slow corner). The clock report on
the routed DEF and its extracted SPEF met every target:

==============================  ==========  ==========
Figure                          Slow        Fast
==============================  ==========  ==========
Latest register or SRAM         350.2       219.6
Latest gate clock pin           162.3       104.7
Setup skew across regions       51.7        38.4
Hold skew across regions        -48.6       -38.5
Worst skew within a region      46.7        26.6
Largest clock pin slew          40.4        28.1
==============================  ==========  ==========

The largest clock pin slew at the typical corner, which sign-off limits to
60 ps, was 30.8 ps.

Not checked
-----------

No sign-off run was made on this tree, and the shift mode was not timed: the
stage repairs shift hold through the functional constraints with ``scan_en``
free. The report measures skew from OpenSTA's own register pairs, but works
the hold figure out again from their parts, because OpenSTA 26Q2 takes the
common path's credit off a hold skew instead of adding it (a register feeding
itself reads -2 x CRPR). Its typical corner checks the clock slew alone.
