pdn-01: power grid vias that the deck accepts
=============================================

The sign-off drc check of :doc:`signoff_01` failed on two rules, both at the
power grid's via stacks from M5 to M8 and none on a signal wire. On a trial
route with a plain clock tree the deck found 136 markers of M6.W.2 and 31 of
V7.M7.EN.1 in 71 of the die's 351 windows:

.. code-block:: text

   fail rule/M6.W.2: 136 of 'Max. vertical width of M6 : 640nm' at (129.06, 53.46) ...
   fail rule/V7.M7.EN.1: 31 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (199.26, 79.68) ...

Diagnosis
---------

Each stack stood where an M5 strap crossed an M8 strap of its net, and its V6
and V7 arrays filled the 1.6 um of the M8 strap. The M6 pad of a stack was
therefore 1.54 um tall, against the 640 nm that M6 allows. The via generator
sizes the V6 and V7 arrays of a stack separately, and where the V7 array had a
row more than the V6 array its end cuts had no M7 around them. Capping the
arrays at eight rows cured the first rule but not the second, because a core
M5 strap that ends inside an M8 strap at an SRAM halo still got three V6 rows
under four V7 rows.

Over the SRAMs the stacks also cost routing. The SRAM grid's M5 straps are
2.16 um apart, so a stack stood every 2.16 um under each M8 strap, and about 26
of the 84 M6 tracks in every 5.4 um could not pass. M6 is the only horizontal
layer there.

Fix
---

The grid now steps from M5 to M8 on straps of M6 and M7, and every via joins
two straps:

=========  ==============  =========================  ==========================================
Layer      Width (um)      Pitch of one net (um)      Place
=========  ==============  =========================  ==========================================
M1, M2     0.018           every row                  rails
M5         0.12            10.8 (2.16 over SRAMs)     as before
M6         0.288           10.8                       under the M8 straps, new
M7         0.544           10.8                       over the core M5 straps, new
M7         0.288           4.32                       over each SRAM and its halo, new
M8         1.6             10.8                       as before
M9         1.6             21.6                       as before, the block's pins
=========  ==============  =========================  ==========================================

In the core the V5, V6 and V7 arrays of a crossing stand in one column, so the
current still rises where it did. Each M6 strap takes seven M6 tracks, 14 of
the 169 in every 10.8 um. Over the SRAMs their M5 straps meet the M6 straps,
and the SRAM grid's own M7 straps take the current up to M8. V6 cuts are 78 nm
apart, for the deck's 45 nm spacing, and V8 cuts 114 nm. Where an SRAM M7
strap crosses an M6 strap the via rule uses bar cuts, four rows 78 nm apart.

Result
------

The trial was ``make gds`` with ``LAYOUT_DIR=build/pdn_trials/layout2`` and a
copy of the current synthesized netlist (die 260.06 x 131.76 um), so every
stage, the clock tree and the routed ECO included, is the flow's own. Sign-off ran
``--only drc,grid,routing`` and then ``--only power,ir`` on its DEF and GDS.

==========================  ====================  =============  ====================
Rule                        Old grid, trial       signoff-01     New grid, layout2
                            (71 of 351 windows)                  (76 of 378 windows)
==========================  ====================  =============  ====================
M6.W.2                      136                   142            0
V7.M7.EN.1                  31                    20             0
Markers of stock rules      31,373 in 15 rules    n/a            45,098 in 16 rules
==========================  ====================  =============  ====================

The rule added to the stock ones is V6.M7.AUX.2, which the deck raises at via
arrays under wide straps and which stock blocks break too.

check_power_grid finds both nets connected, and the grid check passed. The routing check found no router marker, open or short.

The routing figures below are from the same netlist and flow with the old and
the new grid, at the route stage:

==============================  ==============  ==============
Figure                          Old grid        New grid
==============================  ==============  ==============
M6 capacity, global route       904,284         861,514
M7 capacity, global route       625,917         558,948
M6 and M7 usage                 28.1%, 16.5%    28.3%, 15.3%
Overflow                        0               0
Tightest gcell                  120%            121%
Die above 100%                  1.6%            2.2%
Markers after the first pass    10,737          10,529
Router markers at the end       0               0
Wire length                     664,277 um      660,567 um
Vias                            1,047,429       1,038,065
Setup WNS, extracted            +4.9 ps         +6.0 ps
==============================  ==============  ==============

The routed ECO of the new trial then met setup (+2.5 ps) and hold (+2.3 ps) at
both corners and streamed its GDS.

Global route counts each strap's tracks in full but only a small part of a
stack's, so it reads less M6 capacity and slightly more crowding with the new
grid. Detailed routing found fewer markers in its first pass and ended with
less wire and fewer vias, and both grids routed without a marker.

IR drop
-------

Sign-off feeds a net over its block pins on the highest layer unless
``[power] sources`` are given, which here meant the 12 M9 straps of each net
along their whole length. The kit has no metal above M9, so a chip can only
reach the block through bumps on those straps. The configuration now gives the
sources as a bump array centred on the die, each rail's bumps 50 um apart and
the VSS bumps shifted by 25 um in x and y. Each bump sits on the nearest M9
strap of its rail as five points along a 16 um pad, 75 points on VDD and 60 on
VSS. Sign-off read 110 mW in the workload's busy window and these drops:

.. code-block:: text

   fail drop/VDD: 7.0561 % (at most 3), 49.4 mV at u_fill.g_buffer[0].u_mem.u_mem (6.34, 26.88)
   fail drop/VSS: 4.7886 % (at most 3), 33.5 mV at hold10962 (48.357, 21.6)

The other figures below come from an OpenROAD analysis of the same trial with
sign-off's power of each instance and the same resistances. It gave sign-off's
drops within 0.3 mV.

====================================  ==================  ==================
Grid                                  Bumps, VDD / VSS    Straps, VDD / VSS
====================================  ==================  ==================
Old grid, M5 to M8 via stacks         52.6 / 36.1 mV      22.0 / 15.3 mV
New grid                              49.1 / 33.8 mV      23.5 / 15.8 mV
New grid, M9 2.0 um every 10.8 um     30.8 / 28.9 mV      18.3 / 14.5 mV
====================================  ==================  ==================

The limit is 21 mV (3% of 0.7 V). The worst drop on both rails lies in the
fill buffer's group of four SRAMs in the south-west corner, which draw 31 mW (7.7 mW each, of
which 6.4 mW is the clock-pin energy of their Liberty views) within about 70 x
28 um. Even with the straps fed along their whole length these SRAMs show 3.4%
on VDD, because their current crosses M5 to M8 over the SRAMs and then runs
along M8 to an M9 strap of its net, which are 21.6 um apart. The new grid drops
3.5 mV less than the old one at the bumps and 1.5 mV more with the straps fed,
where the SRAM current now passes M6 and M7. A denser M9 (the M9 strap setting
in ``flow/settings.tcl``) was tried in the analysis only, and is not in the
flow. No grid tried here meets 3% at the bumps.

Not checked
-----------

The deck ran on a fifth of the die's windows, which covered three SRAM
groups but not every strap crossing. LVS, antenna, timing and the rest of
sign-off were not run on this trial. The bump array is an assumption that the
chip's bump map must confirm, and the SRAM power is an estimate. Bumps over the
fill buffer, a lower SRAM power estimate and the denser M9 were not tried in a
sign-off run.
