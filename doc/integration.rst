Integration
===========

Kasese-TSC is delivered as one flat hard block, ``kasese_tsc``, of 260.064 x
131.76 um in ASAP7. Its wide ports are on the south edge and face the L2
interconnect, and its register bus, resets and scan ports are on the west edge
(:doc:`pin_order`). It routes signals on M2 to M7 and carries its power mesh on
M8 and M9. This page lists what the chip team and the compiler must provide for
the block to work. The ports and registers are specified in :doc:`interface`.

Compiler rules
--------------

The block relies on five rules that the compiler keeps when it builds the
descriptor stream.

Slice placement
   Slice s of tensor T goes to position (s + 2 x T) mod 2,048 (mod 1,024 at 4
   banks), and each position is one set of two ways. A live tensor of n slices
   thus covers the positions 2T to 2T + n - 1, wrapping at 2,048. No position
   may be covered by more than two live slices, where a tensor counts as live
   from its first-use layer less ``CTRL.DISTANCE`` until it is released. The
   compiler chooses the tensor IDs so that this holds. A slice that finds its
   set full raises ``SET_FULL`` and waits, with the rest of the queue, until a
   way in its bank is freed.

Queue distance
   A descriptor must be queued fewer than 128 layers before its first use, and a
   tensor's lifetime plus ``CTRL.DISTANCE`` must span fewer than 128 layers.
   Layers are 8-bit serial numbers, and these limits keep every compare
   unambiguous across the wrap from 255 to 0.

Reference count
   A tensor may have at most 255 outstanding references. A reuse that would go
   above 255 stays at the head of the queue and raises ``COUNT_OVERFLOW`` until
   consumes bring the sum within range, and it holds up all later descriptors.

Reuse
   A descriptor for a tensor that is still active must carry the same kind and
   slice count as the first one. Otherwise it is dropped as a descriptor error.

Consumes
   Each consume must match a reference that a descriptor has registered. A
   consume of a tensor that is not active is dropped and raises
   ``CONSUME_ERROR``.

Cores
-----

A core must accept fill beats on ``corek_fill`` without waiting for any lookup
answer. A lookup can be parked on a slice whose last beat is still on its way to
that core, and the slice completes only when the core has taken the beat, so a
core that waits for the answer first deadlocks the block.

A core's requests that follow its own layer end are held in its port until
every core in ``CTRL.CORES`` has ended the layer. After the advance, lookups and
consumes are held again while the descriptor at the head of the queue is due,
until it has issued. A held request waits in the port's two-entry queue, and
``corek_req_ready`` stays low meanwhile, so a core can stall at its request port
for as long as the slowest core takes to end the layer. No core may make its
own layer end wait for another core's work in the next layer, because that
core's requests are held until the layer advances. The rule at the pins is given
in :doc:`interface`.

A core that is not in ``CTRL.CORES`` does not hold up layer ends, and its fill
output carries no beats.

Memory controller
-----------------

The memory controller maps a tensor ID and slice number to DRAM itself. The
block sends no DRAM address. For a writeback the controller reads the L2 slice
named in the request and answers on ``mc_done`` when the copy is done. It may
return the beats of a fill in any order and interleave them with other entries.

After each ``clk`` reset the block raises ``mc_flush_valid``. The controller
must answer with ``mc_flush_ready`` once no beat or done from before the reset
can still arrive. Until then the block issues no request and takes and drops all
beats and dones, because the tracker entries that they name will be reused. The
flush is needed after every ``clk`` reset, including one that the controller
does not share.

Clocks and resets
-----------------

=============  ======================================  ==========================
Port           Connect to                              Notes
=============  ======================================  ==========================
``clk``        SoC clock controller, 1.2 GHz, the      Mid-south pin, insertion
               LPDDR5X command clock                   at most 380 ps
``hclk``       Fabric clock, 300 MHz                   Asynchronous to ``clk``
``scan_clk``   Tester shift clock, 100 MHz             Used in shift mode only
``rst_n``      Reset of the ``clk`` domain             Active low, asynchronous
                                                       assertion
``hresetn``    Reset of the ``hclk`` domain            Active low, asynchronous
                                                       assertion
=============  ======================================  ==========================

Both resets are synchronized inside the block, so you can assert and release
them in any order and at any time. A pulse of one ``clk`` cycle on ``rst_n`` is
enough. After its release the block initializes its lifetime records for 128
cycles and waits for the flush handshake, and only then raises ``desc_ready``
and the core request readys. The directory banks clear their rows for 256 cycles
after the release. A lookup taken before then waits inside the block, so no
lookup is answered earlier than 256 cycles after the release, although
``STATUS.initializing`` shows only the first 128. While the ``clk`` domain is in
reset the AHB bridge answers ERROR.

The AHB master may start an access in the first ``hclk`` cycle after
``hresetn`` rises. The bridge takes it, holds it in wait states until its own
reset is released and the ``clk`` side has settled, and then serves it. An
address phase sampled on the first ``hclk`` edge after ``hresetn`` falls is
dropped.

In shift mode you hold both resets released. The reset synchronizers are on no
chain, and the block's shift mode assumes that ``rst_n`` and ``hresetn`` stay
high while ``scan_clk`` runs.

Port budgets
------------

The port budgets below are counted from the mean arrival of the port's clock at
the block's port registers. The maximum is the external delay that the chip may
spend outside the block, and the minimum of 0 ps means that new data may reach
an input no earlier than that mean arrival. The Liberty views carry the block's
insertion delay, so you balance the chip's flops against them. Each port is
timed with a ``BUFx4_ASAP7_75t_R`` driver and a 3 fF load.

==========================  ==============  ===========  ===========  ======
Ports                       Clock           Maximum      Minimum      Mode
==========================  ==============  ===========  ===========  ======
``mc_*``                    ``clk``         455 ps       0 ps         func
``core0_*`` to ``core3_*``  ``clk``         375 ps       0 ps         func
``desc_*``                  ``clk``         415 ps       0 ps         func
``l2w_*``                   ``clk``         300 ps       0 ps         func
``ahb_*``                   ``hclk``        1.5 ns       0 ps         func
``rst_n``, ``hresetn``      none            833 ps       no check     both
Every other port            ``scan_clk``    2 ns         0 ps         shift
==========================  ==============  ===========  ===========  ======

The resets are asserted asynchronously and released through synchronizers, so
their paths are only bounded at one ``clk`` period and have no hold check. In
func mode the scan ports are false paths. In shift mode the tester budget
applies to every input except the clocks and resets, and to every output.
``ahb_irq`` is a level on ``hclk``.

Scan
----

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``.
Chains 0 to 30 hold the ``clk`` flops and chain 31 holds the ``hclk`` flops. The
layout flow stitches them by location after placement, so the order and length
of each chain come from the chain list ``4_scan_chains.txt`` of the placement
stage. Take it from the same build as the views. In run signoff-06 chains 0 to
30 hold 669 or 670 flops each and chain 31 holds 85, 20,841 flops in all. The
20 flops of the ten reset synchronizers are on no chain.

To shift, set ``scan_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up to
100 MHz. The block then routes ``scan_clk`` to both clock roots and opens all
regional gates. Every ASAP7 scan flop drives only its inverted output, so each
flop inverts the bit that it passes on, and a chain of odd length delivers its
``scan_in`` inverted at ``scan_out``. In functional operation ``scan_mode`` and
``scan_en`` must be held at 0.

Power grid and supply
---------------------

The supply pins ``VDD`` and ``VSS`` are upright straps on M9 across the core,
with the two rails alternating. The LEF view gives their widths and positions.
The mesh on M8 and M9 reaches the cell rails and the SRAM power pins through
straps on M5 to M7, with an M5 strap of each net every 5.4 um. M9 is the kit's top routing layer, so the chip feeds the
block through bumps placed on these straps.

The block's static IR-drop limit is 3% of the supply on each rail. The block's
own analysis holds every M9 pin at the supply, so the chip must hold the block's
M9 pins at ``VDD`` and ``VSS``. The chip's drop down to those pins adds to the
block's own, and the chip budget must leave room for it.

Fed at its own M9 pins, the block drops 2.43% (17.0 mV) on ``VDD`` and 1.75%
(12.3 mV) on ``VSS`` at the workload's full load in run signoff-06
(``runs/signoff_06.rst``). This is an estimate, since the SRAM power rests on
abstract views. Fed instead at bumps on its straps, the block's share grows with
the bump pitch. With each rail's bumps about 50 um apart, placed as in
``runs/pdn_02.rst``, the sign-off command's drop check on the layout of
signoff-05 gave 5.12% (35.8 mV) on ``VDD`` from the bumps to the cells, at the
fill buffer's SRAMs in the south-west, and 3.82% (26.7 mV) on ``VSS``; this
analysis was not repeated for Release 1.2. Bumps at
that pitch therefore leave the block over
its limit, and the chip's bump map must put supply bumps over the fill buffer
or feed the M9 straps along their length.

Power
-----

Standard-cell power at full load and when idle is measured by the project's own
checks on the testbench's sustained workload, at the typical corner with the
routed database's extraction. In run signoff-06 (Release 1.2) it gave, in mW:

======================================  ==========  ==========
Figure                                  Busy        Idle
======================================  ==========  ==========
Standard cells                          42.71       4.91
Clock network (trunk, gates, buffers)   13.92       2.66
Flops                                   24.93       1.60
Leakage of the standard cells           0.022       0.026
SRAMs (estimate)                        47.97       2.06
All power, sign-off's power check       110.6       n/a
======================================  ==========  ==========

Idle is 11.5% of busy. The busy window is the saturated fill of the workload,
the idle window 1,201 cycles with the clock running and no work, in which all
17 regional gates are closed. Of the 101 fine clock gates below the ungated
tap, those of the intake's and core ports' queues open only on a write. The
targets of 40.0 mW busy and 4.8 mW idle are not met (``README.rst``). The idle
figure includes about 0.33 mW that the testbench's memory controller causes by
driving random data on ``mc_fill_data`` between beats; a controller that holds
its data would not toggle these cells. SRAM power is counted apart from the cells and is
an estimate (see SRAM views).

SRAM views
----------

The 16 SRAMs are the kit's ``fakeram_256x64``, ``fakeregfile_128x64`` and
``fakeregfile_64x64``. The kit gives them as LEF and a typical Liberty view
only, with no layout and no slow or fast view. For you this means:

* Their cells are empty in the GDS view. The chip's GDS merge must supply the
  memories' layouts, or DRC and LVS treat them as black boxes.
* Timing through an SRAM uses its typical tables at every corner, with 10%
  added to the late delays and taken off the early ones.
* SRAM power in the IR-drop analysis is the stated figure for each macro plus
  the clock-pin energy of its Liberty view (:doc:`specification`, Threshold
  voltages and power).
* The kit's simulation models have other ports or wrong behaviour, so simulate
  the block with the project's models in ``rtl/macros/``.

Every figure that rests on these views, timing through an SRAM, SRAM power and
IR drop, is an estimate.

Hand-off views
--------------

``make views`` writes the hand-off views from the ECO stage's final database and
checks each of them. Give it the build's ``LAYOUT_DIR`` and, if you like,
``VIEWS_DIR``, which defaults to ``views`` beside the layout folder
(``build/views``). It makes the GDS first if it is missing. Logs, intermediate
files and check reports go to ``work/`` in the views folder. In run signoff-06
the five sessions that write the views took 28 s in all. Each timing view is
written in a session that loads its own corner's libraries alone, since with
both corners loaded the fast view would take the slow clock-to-output and hide
hold misses at the chip. Run signoff-07 (Release 1.2, commit ``3ff2d5d``)
wrote and checked the views again from the same layout as signoff-06.

The ECO stage delivers a copy of the route stage's database when its repair
does not route clean. ``kasese_tsc_delivered.txt`` names the database that was
delivered, with its slack and router markers, and ``make views`` prints it.

=============================  ===========  ============================  ==================================================
File                           Corner,      Written by                    Checked by
                               mode
=============================  ===========  ============================  ==================================================
``kasese_tsc.odb``             all          copy of ``7_eco.odb``         source of the other views
``kasese_tsc.def``             all          copy of ``7_eco.def``         die area equal to the die
``kasese_tsc.gds``             all          ``make gds``                  one top cell, die area layer equal to the die,
                                            (``flow/gds.py``)             no shape past it
``kasese_tsc.lef``             all          ``flow/views.tcl``,           read back with the kit's LEF, outline equal to the
                                            physical                      die, signal pins equal to the netlist's ports,
                                                                          every pin shape inside the outline, ``VDD``
                                                                          and ``VSS`` on M9 alone
``kasese_tsc.v``               all          ``flow/views.tcl``,           linked to the kit's LEF and Liberty with no
                                            physical                      warning, instances equal to the database's less
                                                                          fill, decap and tap cells
``kasese_tsc.spef``            SS and FF    copy of ``7_eco.spef``        every driver that has loads annotated, read on
                                                                          the netlist at each corner
``kasese_tsc_ss.lib``          SS, func     ``flow/views.tcl``, slow      read back in a top that passes every port
                                                                          through, 36 probe slacks equal to flat timing of
                                                                          the netlist and SPEF within 1 ps
``kasese_tsc_ff.lib``          FF, func     ``flow/views.tcl``, fast      as at SS, and the least value of every
                                                                          clock-to-output table below that at SS
``kasese_tsc_func.sdc``        func         ``flow/views.tcl``, func      read back on the netlist and SPEF at both corners
                                                                          with no warning, worst setup and hold slack
                                                                          equal to those of ``constraints/func.sdc``
                                                                          within 0.01 ps
``kasese_tsc_shift.sdc``       shift        ``flow/views.tcl``, shift     as func, against ``constraints/shift.sdc``
``kasese_tsc_delivered.txt``                copy of                       printed
                                            ``7_eco_delivered.txt``
=============================  ===========  ============================  ==================================================

The checks are ``scripts/check_views.tcl``, run in the layout tool once for each
part, and ``scripts/check_views.py`` for the outlines and the comparison of the
models. A check that cannot read its input fails. Each run also checks four
bad cases that must fail for their own reason: a LEF 54 nm wider than the die,
a LEF pin shape 100 nm past the outline, the SS and FF models swapped, and the
func SDC with a false path to a port that does not exist.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written from the func constraints in a session that holds
only its own corner's libraries. With both corners in one session, the fast
view would take the slow clock-to-output and hide hold misses at the chip. The
input drivers are taken out of the constraints first, because the model would
count the driver's delay into every arc from a port. The output load is an axis
of the model's tables.

The setup and hold values include the block's 5% derate, and the
clock-to-output arcs do not. Time the chip with the same 5% derate on cells and
nets, and the model gives the block's flat slack, as the probe check shows. The
probes are one control and one data bit of each interface on each clock, timed
at setup and hold with a zero external delay.

Inside the block the worst hold slack is +5.4 ps at FF (signoff-06), because
the ECO stage repairs every hold end under 5 ps. A chip that times the block
flat, with its own clock arriving at ``clk``, can read hold inside it a few ps
worse than the block's own run, and that margin is meant to cover it.

The scan ports have no arcs in these views, because the func constraints take
them out of timing. Shift timing is not modelled. A chip that times its scan
paths uses the 2 ns tester budget of the shift constraints. The views carry no
power data.

SPEF, SDC, LEF and netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

One extraction serves both corners. The kit's extraction rules hold a single
model, with no minimum or maximum RC, and sign-off extracts ASAP7 with the same
one set, so a file for each corner would repeat the first.

The SDC views are the committed constraints written out as plain SDC, so they
no longer source the sign-off command's ``sdc.tcl``. Each port budget counts
from the register nearest the mean clock arrival at both corners, which the file
names as ``-reference_pin``. The input drivers name no library, so each file
reads at either corner alone.

The LEF view blocks every layer that the block uses, M1 to M9, over the whole
outline, so the chip routes nothing across the block. The floorplan places
every pin against the die edge, inside the outline, and in signoff-06 no LEF pin
shape and no GDS shape reaches past it. The Release 1.0 views of run signoff-03
were built before that change. Their pin shapes are centred on the die edge and
reach 35 nm (M6 and M7) to 42 nm (M4 and M5) past the outline, so they fail the
outline check above.

The netlist holds the stitched scan chains, the clock tree and the tie cells.
It leaves out fill, decap and tap cells, which carry no logic.

The pin order is given in :doc:`pin_order`. The clock report (``make
clock-report-routed`` on the routed layout) gives insertion, skew and tap
arrival for each regional gate at SS and FF with the sign-off derates. The
report of the released layout, region by region and term by term against the
budget, is in ``runs/signoff_06.rst``.
