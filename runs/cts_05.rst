cts-05: clock tree and ECO of Release 1.4
=========================================

Release 1.4 changes the netlist (``runs/power_04.rst``) and the trunk's rule
(``runs/trunk_02.rst``). Both moved the placement and the trees, so the clock
tree stage and the ECO stage were run again and read with the clock report
(``scripts/clock_report.py``) at SS. Every row is the full flow from the same
synthesis at 8 threads.

=============================================  ===========  ======  ======  ========  =========
Build                                          Stage        Tap     Ins.    Skew      Hold WNS
=============================================  ===========  ======  ======  ========  =========
Release 1.3 flow and netlist                   clock tree   161.6   366.5   55.7
Release 1.4 RTL, trunk rule of Release 1.3     clock tree   160.9   377.3   59.4
Same, every pad of a tree sized (p1)           clock tree   160.6   369.1   57.8
p1 with the trunk at double spacing            clock tree   165.1   378.7   65.1
Release 1.3 pad sizing, double spacing         route        161.0   362.1   57.5      +10.4
Same, ECO stage delivered                      ECO          162.4   363.1   58.0      +5.4
=============================================  ===========  ======  ======  ========  =========

Tap, insertion (Ins.) and skew across all ``clk`` pairs are in ps, against 170,
380 and 60 ps. The clock tree stage prices the trunk from its rule: under the
Release 1.3 rule at 0.064 um, which the router never wrote, and under the new
rule at the width that is routed. Its figures with the new rule therefore read
later than the routed ones, and above the 60 ps skew limit, while the route
and ECO stages meet every target.

Pads
----

The Release 1.4 netlist left core port 0's tree 8.3 ps from the aim after its
pads and first buffers were sized, since only the last of its two pads was
sized. Sizing every pad (p1) took it to 0.1 ps and the stage's skew from 59.4 to
57.8 ps. On the routed database, though, the ECO stage's tuning of those trees
left shorts on M1 between neighbouring pads of one chain, where the router
reports more nets than tracks:

.. code-block:: text

   violation type: Short
       srcs: net:clk_pad_life_0_1_net net:clk_pad_life_0_2_net
   Violations left: 11 Short on M1.

Both ECO attempts kept those markers and delivered the route stage at -3.1 ps
of setup, so p1 was taken out, and the clock tree stage sizes only the last
pad, as before.

ECO stage
---------

With the Release 1.3 pad sizing the first ECO attempt left 4 markers, among
them the same kind of short between the pads of ``life_1``. The second attempt
keeps the cells beside those markers, but the clock tuning resized the pad all
the same. It now leaves a tree untuned whose pads stand beside an earlier
attempt's markers, and the repair routes clean:

.. code-block:: text

   eco: clock life_1           kept, its pads stand beside an earlier attempt's markers
   eco: delivers 7_eco (the repair routed clean), setup WNS 8.0 ps, hold WNS 2.5 ps, 0 router markers

The hold repair aimed at 5 ps and left 5.0 ps at FF before routing, and the new
cells' routes took that to 2.5 ps. Aimed at 7.5 ps, it inserted 27 hold
buffers and delivered +8.0 ps of setup and +5.4 ps of hold, with no marker.

Not met: the 5 ps of skew margin aimed at, 2.0 ps routed (58.0 ps); and the
margin on the clock tree stage, whose figures under the new trunk rule read
above the limit. The routed figures of the release are those of the run that
the README names.
