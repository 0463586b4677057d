signoff-04: whole sign-off run with the pins inside the die
===========================================================

Commit ``a2b6967`` places every pin against the die edge, inside the outline,
where signoff-03's pins were centred on the edge and reached 35 to 42 nm past
it. The whole flow was rebuilt from a clean clone with an empty ``build/``
folder::

   make signoff SIGNOFF="signoff run signoff/kasese_tsc.toml -j 8 --record"

Result
------

The command failed on two items:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001534 ns (at least 0), u_intake.queue_entry[1][34]$_DFFE_PP_/QN
              to u_fill.l2_spare_data[0][125]$_DFFE_PP_/SI; 1 of 43136 endpoints miss
         fail hold/shift/FF: -0.001534 ns (at least 0), (the same path)
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 3.4791 % (at most 3), 24.4 mV at clkbuf_leaf_59_clk_fill_0_net (61.83, 38.61)
   SIGNOFF FAIL kasese_tsc (not signed off): 26 passed; failed: ir, slack

Setup passed at +9.0 ps. Every own check passed, and the views passed their
checks with every LEF pin shape and every GDS shape inside the outline. The ECO
stage had judged the design at +3.5 ps of setup and +3.2 ps of hold.

Diagnosis
---------

The power grid was the same as signoff-03's, shape for shape, and the
standard cells drew the same 90.8 mW. The drop came from the M1 and M2 rails
in the channel between the fill buffer's third and fourth SRAMs (x 48.1 to
62.4 um). The halo of the fourth SRAM cuts the core M5 strap at 64.26 um, so
each ``VDD`` rail there was fed by one via stack at 53.46 um and ran 9 um
past it. Two ``BUFx12f`` leaf buffers of the fill region landed at the end of
the rail at y = 38.61 um, which dropped 24.4 mV while the rails 2 um above and
below it dropped 4 to 6 mV. signoff-03's worst point (17.3 mV at 75.87,
33.75) lies on the same kind of rail east of the fourth SRAM, fed from one end
10.7 um away. So the grid left the drop to where the placer happened to put the
clock buffers.

The hold miss is at the L2 write registers of the fill region, which sit in its
east branch, 154 um from the fill gate. That branch's first wire, from
``clk_fill`` to ``clk_fill_1``, took 54.9 ps at FF in the flow's extraction and
65.8 ps in sign-off's, so sign-off clocked the capturing registers 12 ps later
than the ECO stage had. The two extractions hold the same total resistance
(about 3 kohm) and capacitance within 7%, but sign-off reduces the net to 15
resistors where the flow keeps 65.

Fix
---

:doc:`closure_03` doubles the core M5 straps, repeats the long fill branch
halfway, and has the ECO stage aim hold at 5 ps.

Not checked
-----------

The run ended in SIGNOFF FAIL, so no release run was made on it.
