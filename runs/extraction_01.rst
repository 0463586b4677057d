Extraction: the ECO stage against sign-off on long clock nets
============================================================

In signoff-04 a 150 um clock branch wire took 55 ps at FF in the ECO stage and
66 ps at sign-off, so hold at its registers was 11 ps worse at sign-off than the
ECO stage had judged. The ECO stage's 5 ps hold aim covered the gap in signoff-05,
but its cause was not known. This record finds it on the layout of signoff-05
(commit 7e908f6) and aims the ECO stage at sign-off's figures.

Cause
-----

Both sides use the kit's ``rcx_patterns.rules`` with model index 0, one SPEF for
every corner, the same routed wires and the same via resistance, and both time
coupling as grounded. Per net, resistance agrees to about 1% and capacitance to
4 to 9%. The networks differ:

* The sign-off extraction writes each straight run of metal as one resistor. It
  splits the run's ground capacitance between the two ends, but puts all of its
  coupling capacitance on the end away from the driver.
* The router's extraction, which the flow used, cuts each run into pieces of 50
  ohms or less and spreads ground and coupling capacitance along them.

On a long straight clock wire, 25 to 45% of whose capacitance is coupling,
sign-off's network adds about R x Ccoupling / 2 of delay. The first half of the
fill region's east branch in signoff-05 shows it:

================================  ====================  ==================
``clk_fill_1_repeater_net``       Sign-off              Flow
================================  ====================  ==================
M6 run of 75.6 um                 one 899 ohm resistor  26 pieces of 34 to
                                                        50 ohm
Coupling at the far end           5.73 fF               spread
Elmore delay, driver to load      11.28 ps              7.72 ps
================================  ====================  ==================

Split evenly, the same coupling gives 8.71 ps, so the lumping alone is worth 2.6
ps on this half. For the 150 um branch of signoff-04 (about 1800 ohm and 11 fF of
coupling) it comes to about 10 ps, and the 8% higher total capacitance to about 1
ps more. Timing sign-off's SPEF in the flow gave sign-off's delays within 0.05 ps
at FF, so the delay calculation plays no part. No option of the router's
extraction changed the network.

Fix
---

The ECO stage now extracts with the sign-off extractor and settings
(``flow/rcx.tcl``, run through OpenROAD), both before its repair and on its
result. On the layout of signoff-05 the stage then delivered the same DEF as
before, with hold WNS 5.5 ps against sign-off's 5.44 ps and setup WNS 8.3 ps
against 6.64 ps. Its SPEF equals sign-off's SS SPEF but for the date line.

====================================================  ======  ========  ===========  ==========
Stage delay (ps)                                      Corner  Sign-off  Flow before  Flow after
====================================================  ======  ========  ===========  ==========
``clk_fill_1_repeater_net`` to ``clk_fill_1/A``       FF      28.94     26.39        28.94
``clk_fill_1_repeater_net`` to ``clk_fill_1/A``       SS      46.84     43.90        46.82
``clk_ungated_net`` to ``clk_ungated_2/A``            FF      29.61     28.28        29.61
``clk_rib_north_net`` to ``u_gate_dir_7.u_icg/CLK``   SS      62.44     60.82        62.45
Fill east branch, head buffer to first leaf buffer    FF      76.99     72.61        76.99
====================================================  ======  ========  ===========  ==========

Across the 18,692 register ends with less than 30 ps of hold slack at FF, the
ECO stage had been up to 5.6 ps optimistic. With the sign-off extraction none is
more than 0.86 ps optimistic. The remaining 1.6 ps of setup difference lies on the
port path ``core2_fill_ready`` to ``fill_q[27]``, whose reference register for
the mean arrival differs between the two timers. Each extraction adds about 54 s
to the stage. The 5 ps hold aim stays, now as the allowance for a chip that
times the block flat.

Also seen
---------

The trunk nets carry the ``clock_trunk`` rule at double width, but the router
writes every one of their segments as a taper at the default width, so the trunk
is routed at single width. Both extractions see the same width. This was not
changed.
