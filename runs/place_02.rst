place-02: placement after the register and constraint fixes
===========================================================

The netlist had 19,982 registers and 12,523 um2 of cells besides the SRAMs.
The floorplan came out at 255.64 x 127.44 um of core for 62.01% utilization.
19,961 flops became scan flops, 21 asynchronous-reset flops stayed plain, and
the chains held 641 or 642 flops (clk) and 82 (hclk). The scan ports now have
the tester's budget in the functional constraints, so the early sign-off run on
the placed DEF passed all five of its checks (SIGNOFF PARTIAL), with the tap
rule met by all 96,427 cells.

============================  ===========  ===========
Figure                        place-01     place-02
============================  ===========  ===========
Setup WNS                     -168.1 ps    -120.9 ps
Setup TNS                     -38,096 ps   -26,975 ps
Failing endpoints             1,242        805
Hold WNS (slow corner)        +9.3 ps      +13.7 ps
Cell area after placement     22,013 um2   22,412 um2
Trial global route overflow   115 tracks   112 tracks
Early sign-off                FAIL         PARTIAL
============================  ===========  ===========

Failing paths
-------------

The failing endpoints are now in the lifetime banks (449, worst -76 ps), the
crossbar (140, -82 ps), the directory banks (94, -62 ps), the tracker (47,
-121 ps), core port 0 (46, -46 ps), the fill path (16, -109 ps) and the CSRs
(9, -53 ps).

.. code-block:: text

   u_tracker.entries_used_q[4]/D     784.23  905.13 -120.90 (VIOLATED)
   u_fill.retire_ptr[3]/D            779.17  888.50 -109.33 (VIOLATED)
   u_fill.gone_entry_q[0]/D          776.74  885.41 -108.67 (VIOLATED)
   u_tracker.entries_used_q[3]/D     769.34  874.36 -105.02 (VIOLATED)

Diagnosis
---------

Every one of the five worst paths is logic: 22 to 24 gates and 690 to 770 ps
of cell delay, against 25 to 60 ps of wire. The tracker count still takes the
intake's release count 130 um away in the same cycle, and the fill path's
retire pointer and departure entry follow from its held-slot state through 22
to 24 gates. No placement setting can recover these, so the flow stayed as it
was and the paths went back to the RTL owners.

Not checked
-----------

No clock tree, no hold at the fast corner and no detailed routing. The trial
global route put 112 tracks over capacity, 109 of them on M6. Its tightest
gcell, at (50, 58) um beside the fill buffer, reached 109% of what detailed
routing can fill, and under 0.05% of the die was above 100%.
