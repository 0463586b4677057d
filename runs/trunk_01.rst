trunk-01: routed width of the clock trunk
=========================================

The trunk nets from the clock mux to the regional gates and branch buffers carry
the rule ``clock_trunk``, planned at double width and double spacing on M6 and
M7. ``runs/extraction_01.rst`` found every segment of them written at the
default width. This run traced the cause on a build of Release 1.2's flow and
tried the next legal width.

Cause
-----

The route stage's log gives it:

.. code-block:: text

   DRT-9973 Wires of wide rules on M2 M3 M4 M5 M6 M7 keep the least width and are
   written as taper, without the rule's spacing, since the cuts under them have
   to be as wide as the metal, or the layer's table of widths lacks theirs.
   DRT-9922 1013 um of the wire of nets with a non-default rule are written as TAPER.

The technology LEF gives M6 and M7 a table of legal widths, 0.032, 0.16, 0.288,
0.416 and 0.544 um, and the router holds it. Twice the default width, 0.064 um,
is not in the table, so the router writes the whole trunk at 0.032 um. The rule
itself survives the database: a DEF written from the saved stage lists
``clock_trunk`` at 0.064 um on M6 and M7 and names it on all ten trunk nets. A
rule at 0.064 um on M6 and M7 alone gave the same warning for those two layers
and again 1,012 um of taper. A rule at 0.16 um routed without the warning.

Trial at 0.16 um
----------------

Both builds start from the same placement, at 8 threads.

=========================================  ===================  ===================
Figure                                     Planned (0.064 um)   0.16 um on M6, M7
=========================================  ===================  ===================
Trunk wire on M6 and M7                    995.6 um             1,007.2 um
At the rule's width, away from pins        0 um                 950.5 um
At the default width, away from pins       940.7 um             0 um
Within 1 um of pins                        54.9 um              56.7 um
Router markers, route and ECO stages       0                    0
Clock tree stage, setup WNS at SS          -7.8 ps              -29.9 ps
Route stage, setup and hold WNS            +3.6, +12.7 ps       -7.8, -3.0 ps
ECO stage delivered, setup and hold WNS    +8.8, +5.4 ps        +4.3, +3.9 ps
=========================================  ===================  ===================

The wider trunk carries more capacitance, and the regional gates' clock pins
came 8 to 13 ps later. The latest tap was 162.3 ps in signoff-06, 7.7 ps inside
the 170 ps limit, so the next legal width would break the tap limit. The trunk
therefore stays on the rule as planned, routed at the default width, and the
item is listed in ``signoff/pending`` as ``own:trunk_width``.

Check
-----

``make check-trunk-width`` (``scripts/check_trunk_width.py``) reads the routed
DEF, finds the trunk nets from the trunk cells, and sums each net's wire on M6
and M7 by width, apart from the wire within 1 um of its pins. It fails where
that wire is not at the planned width, unless ``signoff/pending`` holds the
``own:trunk_width`` row, and it fails on that row once the trunk is routed at
its planned width. Its bad case, ``tests/cases/trunk_single_width.def``, has
the root and spine nets at single width and fails on three lines:

.. code-block:: text

   FAIL clk_root_net: 42.9 um on M7 at the default width 0.032 um away from its pins, planned 0.064 um
   FAIL clk_spine_net: 27.4 um on M6 at the default width 0.032 um away from its pins, planned 0.064 um
   FAIL clk_spine_net: 36.0 um on M7 at the default width 0.032 um away from its pins, planned 0.064 um

Not run: a width of 0.16 um on the spine and ribs only, with the branch nets at
the default width.
