route-02: global route capacity by layer, and a clean route
============================================================

With the SRAM pin blockage of :doc:`route_01` in place, global routing still
overflowed with a quarter of the capacity off every layer: 73 tracks on the
trial tree and 121 on the clock stage's own trial tree, 111 of those on M6.
The congestion report put the hot gcells over the lifetime SRAMs
(x = 160 to 210 um, y = 40 to 59 um), beside the fill buffer and in the south
pin band, all on horizontal layers:

.. code-block:: text

   violation type: Horizontal congestion
     comment: capacity:4 usage:6 congestion:2
     bbox = (167.5800, 54.1500) - (168.1500, 54.7200) on Layer -

Diagnosis
---------

The SRAMs block M1 to M4, so over them M6 is the only horizontal layer, and
the power grid's M5 to M8 via stacks stand in its tracks. East-west traffic
between the crossbar and the lifetime banks has to cross the back-to-back pair
``g_life[1]`` and ``g_life[2]`` on M6. More congestion iterations changed
nothing, so the capacity given to each layer was tried at global route and
then through detailed routing on both trees:

========================================  =============  =============  ==========
Adjustment                                Trial tree     Clock stage    Router
                                          overflow       overflow       violations
========================================  =============  =============  ==========
0.25 on M2 to M7                          73             121            2 and 0
0.2 on M2 to M7, 0.1 on M6                n/a            10             n/a
0.25, M6 0                                1              2              2 and 0
0.25, M4 0.15, M6 0                       0              1              0 and 0
0.25, M4 0.1, M6 0                        0              0              0 and 0
========================================  =============  =============  ==========

Fix
---

The route stage keeps 0.25 on M2, M3, M5 and M7, 0.1 on M4 and none on M6,
and stops with an error when the global route leaves any overflow. The tightest
gcell then reads 119 to 120% of what detailed routing can fill, over the
lifetime SRAMs, and detailed routing still closes there.

Result
------

On the trial tree, through ``make views`` in a trial folder:

==============================  ==========================
Figure                          route-02
==============================  ==========================
Global route overflow           0
Router violations               0
Antenna violations              0 (the kit has no rules)
Setup WNS, extracted            -44.2 ps
Setup TNS, extracted            -1,195 ps
Hold WNS, extracted (SS)        +3.3 ps
Wire length                     694,277 um
Vias                            1,077,518
Cell area                       22,539 um2
Route stage, 8 threads          28 to 70 s, 1.9 GB
ECO stage (nothing to repair)   17 s
GDS merge                       13 s
==============================  ==========================

The stage time depends on the machine's load: 28 s with it quiet, 70 s with a
sign-off run beside it. Sign-off on the ECO stage's DEF and GDS
(``--only routing,antenna,placement,macros,grid`` and then ``--only drc,lvs``)
passed every item of routing, antenna, placement, macros, grid and lvs. Each
check failed only on its pending row, which nothing under it fails any more.
The drc check, on 73 of the die's 364 windows, found two rules beyond a stock
block's, both in the power grid's M5 to M8 via stacks and none in a signal
wire:

.. code-block:: text

   fail rule/M6.W.2: 135 of 'Max. vertical width of M6 : 640nm' at (37.26, 58.86) ...
   fail rule/V7.M7.EN.1: 19 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (215.46, 75.84) ...

Each stack lands a 20-cut V6 array and a 21-cut V7 array under the 1.6 um M8
strap, so its M6 pad is 1.54 um tall against the 640 nm limit, and the V7
array's M7 enclosure is 0 nm at the sides. This is left to the power grid
script, which can cap the arrays under 640 nm or put M6 and M7 straps between
M5 and M8.

Not checked
-----------

The clock tree was a trial one, and the planned trunk of the clock stage is
not in the make flow yet. Timing is at the slow corner only, on one extraction
model. The clock stage's trial tree had two clock cells off the rows (its own
fault, seen by ``check_placement``) and 753 hold misses, which
:doc:`eco_01` covers.
