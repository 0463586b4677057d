trunk-02: a clock trunk rule that the kit can route
===================================================

The trunk's planned rule, double width and double spacing on M6 and M7, cannot
be routed: the technology LEF's width table for both layers holds 0.032, 0.16,
0.288, 0.416 and 0.544 um, and the router wrote the rule at the default width
without its spacing (``runs/trunk_01.rst``). This run tried the next legal width
once more, on the long segments only, and a rule at the default width with
double spacing.

Trials
------

Each trial is the clock tree stage of the Release 1.4 RTL from one placement,
at 4 threads, with the clock report (``scripts/clock_report.py``) on the stage's
DEF and its slow and fast parasitics. Trial 0 is the Release 1.3 flow. Trial A
puts 0.16 um on the spine and the three ribs, with the root and branch nets at
the default width, and sizes each trunk driver for that load. Trial B keeps the
default width and doubles the spacing (``create_ndr -spacing *2``).

==================================  ==============  ==============  ==============
Figure, slow corner, ps             Trial 0         Trial A         Trial B
==================================  ==============  ==============  ==============
Earliest tap                        138.8           138.1           138.4
Latest tap (limit 170)              160.9           160.7           164.4
Insertion (limit 380)               377.3           375.9           378.9
Skew of any clk pair (limit 60)     59.4            not read        67.8
Setup WNS after repair              -13.1           -15.2           -9.8
==================================  ==============  ==============  ==============

At the same point of the stage, before any driver was sized, Trial A's latest
tap was 167.4 ps against 160.4 ps in Trial 0, so the wider wire costs about 7
ps. Trial A only broke even by doubling the spine and north rib drivers. The
same doubling took Trial 0's latest tap from 160.9 to 154.4 ps, and on Trial
A's database the written parasitics gave 160.7 ps where the layout tool's own
timing gave 156.7 ps, so parallel drivers were not taken. The clock report could
not read Trial A, because it walks the doubled spine twice.

Trial 0's figures at the clock tree stage price the trunk at the 0.064 um of its
rule, which the router never writes. Trial B's stage prices the trunk as it is
routed, which is why its skew reads higher there. On the route stage the order
turns round:

==================================  ==============  ==============
Route stage                         Trial 0         Trial B
==================================  ==============  ==============
Taper warning on M6 and M7          yes, 1,109 um   none
Router markers                      0               0
Setup / hold WNS                    +5.5 / +21.3    +4.0 / +10.4
Latest tap                          161.6           161.0
Insertion                           365.3           362.1
Skew of any clk pair                63.2            57.5
==================================  ==============  ==============

Trial B is taken. The specification now sets the trunk's rule to the default
width at double spacing (Clocks), and the row ``own:trunk_width`` leaves
``signoff/pending``.

Check
-----

``make check-trunk-width`` reads the delivered DEF and the technology LEF. For
every trunk net it sums the wire on M6 and M7 away from the net's pins by width,
and measures the clearance of each such segment to every other net's wires, vias
and special wires on the same layer where they run side by side. It fails on
wire that is not at the default width, and on wire closer than twice the
layer's spacing. On Trial B's routed DEF it passes:

.. code-block:: text

   all 1117.9 total 1057.6 planned 0 default 0 other 60.3 at pins 0.0 close 0.0 taper
   11 passed, 0 failed

On Trial 0's routed DEF it fails on the rule and on 74.1 um of close wire, for
example:

.. code-block:: text

   FAIL clk_rib_south_east_net: rule clock_trunk gives M6 0.064 um, not the planned 0.032 um
   FAIL clk_rib_south_east_net: 46.5 um on M6 closer than the planned 0.064 um to other nets away from its pins (nearest 0.032 um, beside net5472 net1791 net1889 _021168_ and others)

Its new bad case, ``tests/cases/trunk_single_spacing.def``, is cut from Trial
0's routed DEF and fails on the south-west rib's 5.6 um of close wire. The width
case, ``tests/cases/trunk_single_width.def``, still fails on its three lines
when the check is given the double width.

Not run: Trial A at the route stage, and the ECO stage of any trial. The
figures of the release come from the run that the README names.
