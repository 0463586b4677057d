place-01: first placement of the synthesized netlist
====================================================

The netlist had 87,310 cells, 19,581 of them registers, and 19,766 um2 with
the SRAMs. The floorplan sized the core at 256.50 x 125.28 um (die 260.82 x
129.60 um) for 62.00% utilization, which left 30.7 um channels between the
directory pairs. All 19,561 plain flops became scan flops and the 20 flops of
the ten reset synchronizers kept their asynchronous reset. The 32 chains came
out at 628 or 629 flops for the 31 clk chains and 82 for the hclk chain. The
floorplan check passed.

==========================  ===========
Figure                      Value
==========================  ===========
Setup WNS                   -168.1 ps
Setup TNS                   -38,096 ps
Failing endpoints           1,242
Hold WNS (slow corner)      +9.3 ps
Cell area after placement   22,013 um2
Placement density           69%
Run time, all four stages   about 20 s
==========================  ===========

Failing paths
-------------

The failing endpoints by unit were the crossbar (465, worst -132 ps), the
directory banks (about 400 together, worst -133 ps), the lifetime banks (248,
-78 ps), the tracker (49, -168 ps), the fill path (47, -113 ps), the CSRs (25,
-41 ps) and a few memory-controller outputs (-28 ps). The worst paths:

.. code-block:: text

   u_tracker.completion_q[3]/D              770.50  938.61 -168.12 (VIOLATED)
   u_tracker.entries_used_q[4]/D            778.27  928.72 -150.45 (VIOLATED)
   g_dir[0].u_dir_bank.queue_count[1]/D     772.39  905.28 -132.89 (VIOLATED)
   u_dir_xbar.out_answer[0][85]/D           767.09  899.54 -132.45 (VIOLATED)
   u_tracker.credit_valid_q/D               764.18  891.49 -127.31 (VIOLATED)

Diagnosis
---------

The paths are long in logic first. The five worst carry 17 to 25 gates and 550
to 710 ps of cell delay, against about 775 ps that the period leaves after
uncertainty and setup. Wire adds 80 to 145 ps to each and buffers another 85 to
150 ps. Two of them cross the die: the tracker's ``entries_used`` path starts at
the intake's release count 160 um away, and the completion path at the fill
path's departure register 94 um away. The tracker's credit path runs 326 um of
wire between registers 17 um apart, through a net that spreads over the die.
The crossbar, bank queue and lifetime paths carry 15 to 19 gates. A path from a
lifetime SRAM starts 240 ps late from the derated clock-to-output and then has
16 gates of bypass, decrement and zero test.

The memory-controller outputs miss by up to 28 ps through the reset forcing of
the outputs. The mc reset synchronizer drives about 20 loads through two
buffers, and the forcing gate sits 40 um from its pin with an INVx1 driving the
port wire.

Fix
---

Placement alone cannot close 130 to 170 ps of logic, so the flow keeps its
settings. The logic depth goes back to the RTL of the tracker count and
completion, which take their inputs from other units in the same cycle, the
crossbar answer select and the bank queue counters. The forcing gates need a register or a stronger driver
at the pins, which timing repair after the clock tree can give.

Early sign-off
--------------

The early sign-off run on the placed DEF passed the tap rule on all 93,629
placed cells and failed on the functional constraints. The scan ports have no
port delays in the functional mode, the two false paths on them match no path
there because ``scan_en`` is held at 0, and four exceptions have no reason.

Not checked
-----------

No clock tree was built, so skew, latency and the port budgets from the mean
clock arrival are not in these figures. Hold is at the slow corner only. A
trial global route left 115 tracks over capacity on 114 gcell edges, nearly
all on M6, with the tightest spot at (162, 71) um near the top of the lifetime
SRAMs. Detailed routing was not run.
