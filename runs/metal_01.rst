metal-01: a trial metal-only change on the Release 1.5 database
===============================================================

This trial shows that the spare cells and the metal revision of Release 1.5
can be used by a change of metal alone. It is not released. It ran with::

   make metal-signoff

on the routed database of run signoff-11 (:doc:`signoff_11`), the Release 1.5
build of commit ``1e1dad7``, at 8 threads.

The change
----------

The stage ``flow/metal_change.tcl`` starts from ``7_eco.odb``. It found all
1,188 spare cells marked dont_touch. It sets the metal revision to 1
(``METAL_CHANGE_REVISION``): bit 0's net ``u_csr.metal_revision[0]`` moves from
the tie-low cell of its pair to the tie-high cell beside it, and the tie-low
cell takes the tie-high cell's open net ``_030451_``, as synthesis of the RTL at
revision 1 leaves it. It then wires the inverter ``spare_r3c4_inv_a`` and the
flop ``spare_r3c4_flop_a`` of a cluster in the middle of the core into two new
nets that nothing else reads: the inverter's output drives the flop's data,
and the flop's output the inverter's input. The flop's clock stays tied low. The
stage takes the wires off the five changed nets, routes them again
incrementally, and writes ``8_metal.odb``, its DEF and its GDS into
``build/metal``. It took 3.6 s, with 0 router markers.

``scripts/metal_change_report.py`` compares the two DEFs. 14 nets differ: the
five that the stage changed, and nine whose pins are unchanged and whose wires
the detailed router moved in part beside them. Wire length in um and vias by
cut layer:

===================  =======  =======  =======  =======  =======  =======
Nets                 M2       M3       M4       M5       M6       M7
===================  =======  =======  =======  =======  =======  =======
Changed, before      6.625    1.386    0        0        0        0
Changed, after       6.094    2.526    0.492    0.280    0.480    0
Neighbours, before   99.161   83.838   100.860  55.304   69.364   45.760
Neighbours, after    98.873   83.724   101.340  55.544   69.316   45.760
===================  =======  =======  =======  =======  =======  =======

===================  ====  ====  ====  ====  ====  ====
Nets                 V1    V2    V3    V4    V5    V6
===================  ====  ====  ====  ====  ====  ====
Changed, before      32    17    0     0     0     0
Changed, after       34    25    2     2     2     0
Neighbours, before   93    226   92    63    25    25
Neighbours, after    93    235   104   65    25    25
===================  ====  ====  ====  ====  ====  ====

No wire or via on M8, M9 or their cuts changed.

Sign-off checks
---------------

``make metal-signoff`` synthesized the RTL at ``METAL_REVISION`` 1 into
``build/synth/revision1`` and ran ``signoff/kasese_tsc_metal.toml``, whose
``[frozen]`` start is the released ``7_eco.def`` and which keeps
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``ports`` and the
layers V7, M8, V8 and M9:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  frozen       9 of 9 items passed, 210 s
   PASS  slack        42 of 42 items passed, 271 s
   PASS  routing      6 of 6 items passed, 631 s
   PASS  drc          3 of 3 items passed, 764 s
           note: the deck ran on 68 of the die's 338 windows; --seed draws others
           note: 55143 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL kasese_tsc_metal (not signed off): 5 passed; not run: ...

The frozen check's figures are cells_added 0, cells_removed 0,
cells_resized 0, cells_moved 0 and nets_rerouted 13, and each of its items
(base layers, pins, pin order, outline, ports, V7, M8, V8, M9) passed.
The equivalence check proves the changed layout equal to the RTL at revision 1,
synthesized, with ``scan_en`` at 0. The kit's DRC deck found no violation
beyond the rules that stock blocks break too, on the windows that it drew. In
those rules it counted 55,143 markers, 6 more than on the released database
(55,137 in run signoff-11). The routing check found every net routed with no
open or short. Setup is +1.9 ps and hold +7.3 ps, as on the released database.
The whole ``make metal-signoff``, the synthesis at revision 1 included, took
13.6 minutes.

No ``except`` entry was needed, since the spare flop's clock stays tied low. A
change that clocks a spare flop from a leaf net changes the clock tree, and
the configuration would then hold that with an ``except`` entry and its reason.
The lock, bench and every other check were not run for the trial, and no
testbench ran on the changed netlist; ``make bench-revision-trial`` runs the
``REVISION`` testbench on the RTL at revision 1.
