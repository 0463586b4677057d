cts-01: the planned trunk, and balancing its leaf trees
=======================================================

These trials ran on the netlist of :doc:`place_02` (placed WNS -120.9 ps) in a
trial folder. Times are at the slow corner with the sign-off derates, late
arrival, unless a line says otherwise.

The tree builder's own tree
---------------------------

Given the whole clock, the tree builder balanced the gated branches well
(latency 251 to 316 ps) but made 16 copies of gates in the clock network,
where the plan fixes the 17 regional gates by name, and it left the scan clock mux where placement had put it,
on the west edge beside the scan pins, so ``clk`` ran 125 um west and back.
Its skew report also counted each gate's enable check as a register pair,
which put the figure at 221 ps. The stage therefore moves the mux to the clk
pin, builds the trunk itself, and leaves the skew to the clock report, which
cuts the enable checks out of the pairs.

First planned trunk
-------------------

A root buffer, a hub in the middle of the die, four half ribs and one tap
buffer beside each gate, with ``clock_tree_synthesis -clk_nets`` on the gate
outputs and the ungated tap, gave these arrivals:

.. code-block:: text

   mux 31.3, root 30.2, hub 38.2, rib 49.5, tap 26.9 ps: gate clock pins at 177 to 193 ps
   clk latency 229.5 to 404.2 ps, 174.7 ps apart

Three causes stood out. Every gate sat five cells below the pin, where the
budget allows the mux, a root buffer and the trunk. The fill region's
registers lie in two groups 150 um apart, the fill buffer, tracker and
memory-controller port in the west and the L2 write registers in the east
(the picture in :doc:`cts_02` shows the same), so its leaf tree took five
levels and 190 ps, against 80 to 140 ps for the other regions. The leaf trees
below the gates are not balanced against each other when they are built from
a list of nets. A trial in which the fill gate drove a buffer at each group
directly was no better, because the RVT gate could not drive both wires:

.. code-block:: text

   u_gate_fill.u_icg/GCLK  ICGx4_ASAP7_75t_R  40.7 fF  slew 162.5  delay 103.5

Fix
---

The stage now builds a spine buffer in the middle of the die feeding three
ribs (south-west, south-east and north, the last on the spine) and the ungated
tap, so every gate is three buffers below the mux. The fill gate and the
ungated tap each drive one buffer beside them, which feeds a buffer at the
middle of each group of their registers (two for fill, three for the ungated
registers, found by k-means along x). After the leaf trees are built, each one
that is more than 12 ps earlier than the latest gets pad buffers behind its
gate or branch buffer, so the gates' clock pins stay early, and then the last
pad and the tree's first buffer are sized to meet the latest.

With the pads sized alone, the first clock report (wires estimated by the
report's own timer) missed by 1.4 ps:

.. code-block:: text

   across the clk regions, setup skew 61.4: g_core[3].u_core_port.queue_any_q/CLK to g_life[1].u_life_bank.l1_last[0]/CLK, CRPR 17.2
   MISSED slow: setup skew on clk is 61.4 ps, over 60

``g_life[1]`` arrived at 321 ps against 340 to 350 ps elsewhere, since a
single pad spans only 22 to 35 ps. Sizing the tree's first buffer as well
brought every leaf within 6 ps of the latest. The report's own estimate also
priced the trunk's long M6 and M7 wires at the leaf wires' resistance, so the
stage now writes its estimate as SPEF, with the trunk on its own layers, and
the report reads that.

===============================  ============  ==============  ==========
Figure (slow corner)             First trunk   Pads only       Balanced
===============================  ============  ==============  ==========
Gate clock pins                  177 to 193    140 to 160      138 to 158
Latest register or SRAM          404.2         354.4           352.8
Setup skew across regions        n/a           61.4            45.7
Setup skew, fast corner          n/a           38.1            36.2
Worst skew within a region       n/a           40.7 ungated    37.8 ungated
===============================  ============  ==============  ==========

The balanced tree took the placed WNS from -120.9 ps to -150.4 ps at the slow
corner, and the stage's repair brought it to -42.2 ps (TNS -688 ps) with hold
met at both corners (+8.0 ps slow, +1.3 ps fast) after 4,244 hold buffers,
most of them on scan shift paths, which the stage times by leaving
``scan_en`` free.

Not checked
-----------

No route and no sign-off run was made on this netlist, because the RTL changed
before the tree was final. :doc:`cts_02` has the routed figures.
