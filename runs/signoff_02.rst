signoff-02: whole sign-off run after the closure fixes
======================================================

The whole flow was rebuilt from a clean checkout of commit ``f415af5``
(``make gds``, then ``signoff run signoff/kasese_tsc.toml -j 4 --record``). The
grid was fed along every M9 strap in this run, since the bump array of
:doc:`pdn_01` came in a later commit.

Result
------

Every check passed its own items but two. The static drop on VDD was 3.36%
against 3%, and the drc check failed only on the pending row of the grid's via
markers, which the new grid had cleared, so nothing failed under it any more.
The record check failed the same way on its row. Both rows were removed in later
commits.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   OPEN  ir           1 of 2 items passed
         fail drop/VDD: 3.3637 % (at most 3), 23.5 mV at u_fill.g_buffer[0].u_mem.u_mem (6.34, 26.88)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row kasese_tsc:drc: remove the row

The bench, coverage, mutants (26 of 30 over all modules, 18 of 20 in control
logic), gate-level simulation and goals passed too. The verdict was SIGNOFF FAIL
(26 passed, failed drc and record on stale pending rows, open ir). The run
recorded its figures in ``runs/signoff.csv``: 85,641 synthesized cells, setup
slack +4.2 ps and hold slack +2.4 ps over both modes and all corners, 110 mW in
the workload's busy window, 660,570 um of wire.

Diagnosis
---------

The drop stands at the fill buffer's four SRAMs in the south-west, which draw
about 31 mW together at sign-off, 6.4 mW each of it the Liberty's clock-pin
energy on top of the stated 1.1 mW (an estimate, see design review row R17).
Fed at bumps, as the chip will feed it, the drop is larger still
(:doc:`pdn_01`). A denser M9, bumps over the fill buffer or a move of the fill
buffer are the next steps, and none was tried in a sign-off run.

Not checked
-----------

The SRAMs have typical views only, so every path through them and every SRAM
power figure is an estimate.
