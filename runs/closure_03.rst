closure-03: rails fed from both ends, a repeated fill branch and hold aimed at 5 ps
===================================================================================

:doc:`signoff_04` failed on the static drop (3.48% on ``VDD``) and on one hold
path at FF (-1.5 ps). Both causes were found in its reports. Each fix below was
judged on a layout built to the ECO stage and the GDS, with the sign-off command
run on it alone::

   signoff run signoff/kasese_tsc.toml -j 8 --only ir,slack,drc,routing \
     --out OUT -D layout=build/layout

Drop
----

The voltage file of signoff-04 put every bad point on an M1 rail beside a fill
buffer SRAM. The halo of an SRAM cuts the core M5 straps that it covers, and
with one strap of each net every 10.8 um a rail in a channel could end 9 to 11
um past its last via stack. The rail at y = 38.61 um in the channel between the
third and fourth fill SRAMs dropped 24.4 mV at its end, where two leaf buffers
stood, while the rails 2 um above and below it dropped 4 to 6 mV.

The core grid now has an M5 strap of each net every 5.4 um, so no rail runs
more than about 5 um past a feed. M6 and M7 keep their 10.8 um pitch, with each
M7 strap over an M5 strap of its own net. The M5 straps skip more of the south
pin slots, so the south pins now span 254.4 um of the core's 255.7 um, and
:doc:`../doc/pin_order` gives the new spans.

Hold at the L2 write registers
------------------------------

The fill region's east branch fed the L2 write registers over one 154 um wire
from ``clk_fill`` to ``clk_fill_1``. Its delay at FF was 54.9 ps in the flow's
extraction and 65.8 ps in sign-off's, which reduces the net to far fewer
resistors, so sign-off clocked those registers 12 ps later than the ECO stage
had. The clock stage now puts a trunk buffer halfway along any branch whose
loads lie more than 100 um from its head. That adds ``clk_fill_1_repeater`` and
``clk_ungated_0_repeater``. The ECO stage also repairs every hold end under 5 ps
instead of 1 ps, so that the flow's and sign-off's extractions may differ by a
few ps without a miss, and a chip that times the block flat keeps a margin.

Figures
-------

==============================  ==============  ==============  ==============
Figure                          signoff-04      M5 straps       and branch
                                                and hold aim    repeater
==============================  ==============  ==============  ==============
Drop, VDD and VSS               3.48%, 2.55%    2.42%, 1.76%    2.41%, 1.76%
Worst hold at sign-off          -1.5 ps         -1.4 ps         +5.4 ps
Setup at sign-off               +9.0 ps         +14.4 ps        +6.6 ps
ECO stage: setup, hold          +3.5, +3.2 ps   +6.1, +6.0 ps   +5.7, +5.2 ps
Route stage setup               -3.1 ps         -1.5 ps         +5.1 ps
DRC, routing                    passed          passed          passed
==============================  ==============  ==============  ==============

The second column still missed hold by 1.4 ps at FF, on another scan input of
the same L2 write registers, although the ECO stage judged it at +6.0 ps. Only
the repeater brought the two extractions close enough. The drop figures rest
on the SRAMs' abstract views and are estimates. With the repeater, the routed
clock report (``make clock-report-routed``) met every target: 355.5 ps of
insertion at SS, 159.2 ps to the latest gate, and 51.5 ps of skew over all
``clk`` pairs. The deck's stock-rule markers, which are not judged, rose from
46,892 to 53,649 with the added vias.

Not checked
-----------

These runs checked only the items named above. :doc:`signoff_05` is the whole
run on the three changes together.
