Integration
===========

Kasese-TSC is delivered as one flat hard block, ``kasese_tsc``, of about 250 x
125 um in ASAP7. Its wide ports are on the south edge and face the L2
interconnect, and its register bus, resets and scan ports are on the west edge
(:doc:`pin_order`). It routes signals on M1 to M7 and carries its power mesh on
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

The port budgets below are counted from the mean arrival of ``clk`` at the
block's port registers. The Liberty views carry the block's insertion delay, so
you balance the chip's flops against them. Each port is timed with a
``BUFx4_ASAP7_75t_R`` driver and a 3 fF load.

=====================  =====================  ==========
Interface              External delay         Clock
=====================  =====================  ==========
``mc_*``               455 ps                 ``clk``
``core0_*`` to         375 ps                 ``clk``
``core3_*``
``desc_*``             415 ps                 ``clk``
``l2w_*``              300 ps                 ``clk``
``ahb_*``              1.5 ns                 ``hclk``
=====================  =====================  ==========

``ahb_irq`` is a level on ``hclk``.

Scan
----

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``. 31
chains hold the ``clk`` flops and one holds the ``hclk`` flops. To shift, set
``scan_mode`` and ``scan_en`` to 1 and clock ``scan_clk`` at up to 100 MHz. The
block then routes ``scan_clk`` to both clock roots and opens all regional gates.
The tester budget is 2 ns at each port. In functional operation ``scan_mode``
and ``scan_en`` must be held at 0. The reset synchronizers are not on any chain.

Power
-----

The block's static IR-drop limit is 3% of the supply on each rail. The block's
analysis feeds its M9 straps at a bump array centred on the die, with each
rail's bumps 50 um apart and the VSS array offset by 25 um in both directions,
so the spreading in M9 and M8 is counted. If the chip's bumps lie otherwise, the
analysis must be repeated with its bump map. The chip's drop down to the bumps
adds to the block's, so the chip budget must leave room for the block's share.
SRAM power figures in the block's analysis are estimates.

Hand-off views
--------------

``make views`` builds the hand-off views from the routed block and writes them
to ``build/views``.

==============================  ==================================================
View                            Use
==============================  ==================================================
Routed database                 The block as routed, for ECOs and re-extraction
GDS                             The layout, merged with the SRAM and cell layouts
LEF                             Outline, pins and routing blockages for placement
Liberty, one file per corner    Timing and power of the block at SS and at FF
Netlist                         Routed gate-level netlist with scan chains
SPEF                            Extracted parasitics of the routed block
SDC, ``func`` and ``shift``     Constraints of the two modes
Pin order                       :doc:`pin_order`
Clock report by region          Insertion, skew and tap arrival for each regional
                                gate, at SS and FF with the sign-off derates
==============================  ==================================================

