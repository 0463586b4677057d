route-01: first route of a trial clock tree
===========================================

The placed design (WNS -103.7 ps at placement) got a plain clock tree in a
trial folder, since the planned trunk was not in the flow yet, and the route
stage then ran on it with the stock quarter of global-route capacity taken off
every layer from M2 to M7.

Global route left 73 tracks over capacity on 70 gcell edges, 61 of them on M6,
with the tightest gcell at (52.4, 60.4) um beside the fill buffer at 105% of
what detailed routing can fill. Detailed routing stopped after seven rounds
with 707 violations, because the count no longer fell:

.. code-block:: text

   Violations left: 365 Metal Spacing, 105 EOL, 102 eolKeepOut, 78 Short, 53 Corner Spacing, 4 Cut Spacing
     25 at ( 183.09 31.73 ) - ( 183.16 33.05 ): pins or wires hemmed in by obstructions or supply wires
     22 at ( 183.09 59.10 ) - ( 183.22 60.31 ): pins or wires hemmed in by obstructions or supply wires
   violation type: Corner Spacing
     srcs: net:_020339_ net:VDD
     bbox = (183.1440, 30.6000) - (183.1570, 30.6240) on Layer M4

Diagnosis
---------

Every violation lay on M4 at the pin edge of two lifetime SRAMs, 419 at
x = 183.1 um (``g_life[2]``, mirrored) and 284 at x = 166.5 um (``g_life[1]``).
The pins of ``fakeregfile_128x64`` are 24 nm deep, and its M4 supply stripes
start 24 nm behind them. At these two SRAMs an M5 track runs over the pin
column, so the router dropped a via onto each pin, and the via's M4 enclosure
reached within 13 nm of the stripe end. The other SRAMs have no M5 track over
their pins, and ``fakeregfile_64x64`` starts its stripes 96 nm in.

Fix
---

The route stage puts an M5 routing blockage over each SRAM's signal pin
column, one M5 pitch wider on both sides, before global routing, so the pins
are reached on M4 alone. The blockage stays in the database and is not
streamed to the GDS.

==========================  ===========  ===========
Figure                      route-01     with the fix
==========================  ===========  ===========
Router violations           707          2 opens
Global route overflow       73 tracks    73 tracks
Setup WNS (global routes)   -55.1 ps     -54.9 ps
Hold WNS (global routes)    +4.3 ps      +4.3 ps
Detailed route time         40 s         21 s
==========================  ===========  ===========

The two opens left were the trial tree's own: ``clk`` kept a double-width
rule from the port to pin A1 of the scan clock mux, and the router found no
way into that pin or the mux's ``scan_mode`` pin B2. With the layer capacities
of :doc:`route_02` the same trial tree routed without them, and the clock
stage's own trial tree routed clean at both settings. Timing here is on
global-route estimates, and no sign-off check was run.
