eco-01: hold repair on a routed tree with 756 hold misses
=========================================================

The ECO stage reads the routed database and its SPEF, and repairs the hold
misses that are left on the extracted wires. On the trial tree of
:doc:`route_02` hold was met (+3.3 ps), so the stage added no cell and its
incremental route took 1.4 s. On the clock stage's own trial tree hold missed
by up to 50.6 ps at 756 endpoints, most of them port registers behind inputs
with a minimum delay of 0:

.. code-block:: text

   eco: before, setup WNS -144.7 ps, hold WNS -50.6 ps
   [INFO RSZ-0046] Found 756 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 816 hold buffers.
   Violations left: 360 Open, 1 Tie.
     15 at ( 162.77 2.29 ) - ( 164.12 2.83 ): more nets than tracks
     15 at ( 210.29 2.29 ) - ( 211.64 2.56 ): more nets than tracks
   eco: routing 361 nets again
   Violations left: 214 Open, 16 Short on M7, 6 Short on M6, 3 Cut Spacing on V5, ...
   [ERROR RCX-0577] 247 faults of the layout; no parasitics are kept.

Diagnosis
---------

The buffers went into the bottom rows beside the south pins, where every M2
and M3 track already carries a port net, and the router found no room for
them. A second route of the nets with violations, from scratch, halved the
opens but added shorts. A routed ECO serves a few dozen hold cells, not the
hold repair of a whole clock tree. The same held on the trial tree, which meets
hold: asked for 4 ps of hold margin in a scratch copy of the stage, the repair
put 536 buffers into the same bottom rows, and 178 opens were left after both
routes.

Fix
---

None in the ECO stage. The stage fails when its route leaves opens, since
extraction refuses the layout, so a broken database never reaches the GDS.
Hold is repaired in the clock tree stage, before routing, where the buffers
are placed and routed with the rest.

==============================  ==================  ==================
Figure                          Trial tree          Clock stage's tree
==============================  ==================  ==================
Hold WNS before                 +3.3 ps             -50.6 ps
Hold buffers added              0                   816
Router violations after         0                   244
ECO stage                       passes, 17 s        fails, 28 s
==============================  ==================  ==================

Not checked
-----------

Hold at the fast corner, where the misses at the port registers will be
larger, was not timed in either stage.
