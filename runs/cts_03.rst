cts-03: clock balance with fine clock gates
============================================

The fine clock gates of Release 1.2 (:doc:`power_01`) add a cell in the clock
path of the registers behind them. With them, the routed clock report missed
the 60 ps skew target in every layout until the balance itself changed. Each
row below is a full ``make clock-report-routed`` on the main checkout at 8
threads, with the change named in the row added to the one before. Skew is the
worst setup and hold skew over all ``clk`` register pairs at SS with the
sign-off derates. Rows 1 to 3 were reported on the route stage with the
router's extraction, rows 4 and later on the delivered ECO stage with the sign-off
extraction (``runs/extraction_01.rst``).

===  =====================================================================  ===========  ==========  ==========
Run  Change                                                                 Setup skew   Hold skew   Ungated
                                                                                                     within
===  =====================================================================  ===========  ==========  ==========
1    Fine gates in the intake, CSRs and crossbar (150); leaf trees and      74.3         -74.4       66.6
     fine gates balanced on the placement estimate; first buffers of a
     tree sized all alike
2    First buffers stepped up or down together instead                      65.8         -65.6       n/a
3    Balance read on global routes; stepping held to the tree's spread      60.3         -61.0       47.1
4    Trees behind RTL gates of more than 16 registers; leaf trees sized     67.2         -67.5       59.5
     again in the ECO stage on the sign-off extraction, towards the
     latest tree
5    Trees balanced on the middle of their range; the ECO stage aims at     63.6         -64.1       57.8
     the median tree; branch buffers sized too
6    Crossbar without fine gates (81 gates)                                 61.7         -65.4       60.2
7    RTL gates split to 16 registers each; fine gates sized in the clock   53.1         -54.1       43.9
     tree and ECO stages
===  =====================================================================  ===========  ==========  ==========

Causes and fixes
----------------

* **Sizing first buffers alike** (run 1). The pad below each gate drives the
  tree's first buffers, which the tree builder had sized for their loads. Giving
  them all one size, to tune the tree's mean, made a first buffer that drove a
  single fine gate much faster than one that drove seven buffers: the 8
  registers of ``u_intake.release_outstanding`` came 40 ps before the rest of
  their tree at routing. The buffers are now stepped up or down the list of
  sizes together, each keeping its place relative to the others.
* **Stepping without a bound** (run 2). Stepping the fill region's west tree
  down three sizes widened its spread of arrivals from 8 to 56 ps at the clock
  tree stage. A step that widens a tree's spread now counts the widening as a
  miss.
* **The placement estimate** (runs 1 and 2). The estimate gives every clock
  wire the M5 and M6 resistance. Groups of registers then came 2 to 23 ps
  earlier at routing than estimated, each by its own amount, so that trees and
  gates balanced on the estimate fell apart at routing. The clock tree stage
  now globally routes after the tree is built and after each step that adds or
  moves cells, and balances on those wires (run 3). The stage takes about 250 s
  in place of 120 s.
* **Slew behind the RTL gates** (run 3). The RTL gates drove 54 and 32
  registers directly, and the clock report of the clock tree stage read 91.6 ps
  of slew at the typical corner there, against 60 ps. Run 4 built a tree behind
  each such gate; run 7 splits the gates in the RTL instead, to 16 registers
  each, as synthesis does.
* **What the route stage leaves** (runs 3 to 5). On global routes the trees
  were balanced to within 11 ps, but after detailed routing their means lay up
  to 21 ps apart. The ECO stage now sizes each tree's branch buffer, last pad
  and first buffers again on the sign-off extraction, and the clock report
  reads the delivered ECO database. Aiming every tree at the latest one (run 4)
  lifted the insertion and with it the derates' share of the skew. The ECO
  stage aims at the median tree instead, and trees are balanced on the middle
  of their range of arrivals rather than on their mean, since the worst pair
  joins the late end of one tree to the early end of another (run 5).
* **Crossbar gates** (run 5). The worst pairs then ran from crossbar groups
  behind fine gates, 9 ps before their tree, to the directory banks. The
  crossbar lost its fine gates in run 6, for 0.4 mW of busy power on the clock
  tree stage (:doc:`power_01`).
* **Lifting** (runs 4 to 6). A late fine gate moves up the tree one buffer at a
  time. In run 6 this left one leaf buffer with no load, whose net the
  extraction then skipped, and the clock report stopped on it. Buffers left
  without loads are now taken out.
* **Coarse steps for a fine gate** (run 6). A lift or a pad moves a gate's
  registers by 10 to 25 ps, so gates stayed up to 9 ps early and trees behind
  gates up to 15 ps late. Each fine gate is now sized among the ICG cells,
  which moves its registers a few ps a step, at the clock tree stage on global
  routes and again in the ECO stage on the sign-off extraction (run 7).

Run 7
-----

Run 7 is the layout of commit ``3b9f4c9`` and repeats exactly in the release
build of run signoff-06 (:doc:`signoff_06`). Its clock tree stage balanced 101
fine gates, with no lift and 2 pads, and its ECO stage sized them to within
7.6 ps of their trees' means on the sign-off extraction (9.1 ps before). The
routed clock report met every target:

.. code-block:: text

   clk pin to gate clock pin (mux, root, trunk)         162.8     162.3  u_gate_dir_7
   gate clock pin to latest sink (gate, pads, leaves)   173.2     219.5  fill  (over its budget)
   clk pin to latest sink (insertion)                   380.0     362.0  fill
   skew within a gated region (gate, leaves, OCV)        36.5      46.0  fill  (over its budget)
   skew of any clk pair (every term)                     60.0      54.1  all clk pairs
   clock_report: every target met

The clock report of the clock tree stage, which CI runs, read 59.1 ps across
all pairs on the stage's global routes and 43.3 ps of slew at most in the
ungated region at the typical corner. Its route stage's global route left one
gcell edge one track over capacity, although its final congestion table read
no overflow on any layer, and 100 rounds in place of 50 did not remove it. The
route stage now leaves up to two such edges to the detailed router, which
closed it with no marker, and stops on anything more.

What is left: the fill region's west and east trees lie 20 ps apart, since the
ECO stage can size neither far enough without widening their spread, and the
within-region skew there reads 46.0 ps against the 36.5 ps of the plan's term.
The ungated region's trees and fine gates no longer set the worst pair.
