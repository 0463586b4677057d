Design review
=============

The plan in :doc:`specification` was reviewed before design work by working
concrete cases through it: area and pin counts, timing budgets, the clock and
power plans, and the design's hazards. Rows R1 to R17 come from that review.
Rows S1 to S6 come from a second reading of the revised plan, and row S7 from
the slice protocol model. Each fix is part of the specification.

A name such as ``+test=same_set`` is a run of the testbench
``tests/tb_kasese_tsc.sv``. The Murphi models are ``model/slice_protocol.m``
and ``model/bank_pipeline.m``. A test marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - Two lookups of an empty set in consecutive cycles both took way 0,
       because D2 could not see the allocation in D3. Two slices then shared one
       L2 slice, and the row write carried a stale tag for the other way.
     - High
     - D2 forwards the way state and the merged row from D3 and the write
       buffer on a set match.
     - ``bank_pipeline.m`` with back-to-back lookups to one set,
       ``+test=same_set``, and an assertion in all runs that no two live entries
       share an L2 slice index (planned)
   * - R2
     - A lookup in D3 when its completion passed was parked after the
       completion had gone, and waited for ever. Four such lookups blocked the
       bank.
     - High
     - Park slots are written at the end of D2, and D2, D3 and all slots
       compare the completion bus in each cycle.
     - ``bank_pipeline.m`` with the completion free in any cycle, and
       ``+test=park_sweep``, which moves the completion from 3 cycles before to
       3 after a busy lookup with a time-out on each core tag (planned)
   * - R3
     - A core port's gate opened only on its request valid. A core that sent
       lookups and went quiet did not get its fill beat, the beat stayed in the
       buffer, and the block deadlocked.
     - High
     - Each gate's enable is an OR of registered terms for all that the region
       loads or holds, and the request input register is ungated.
     - ``+test=quiet_core`` on RTL with real gates and on the netlist, and an
       assertion that each subscribed beat reaches its core (planned)
   * - R4
     - A mixing hash put three live slices of one 512-slice tensor on one set
       with probability 0.99. Only a release that waited on the same tensor's
       consumes could free the set, and the block deadlocked with L2 mostly
       empty.
     - High
     - Placement p = (slice + 2 x tensor ID) mod 2,048. The compiler keeps at
       most two live slices per set, and a waiting slice is counted and raises
       ``SET_FULL``.
     - Set occupancy check in the reference model, ``+test=big_tensor`` and
       ``+test=three_tensors``, and ``slice_protocol.m`` with three slices on
       one set (planned)
   * - R5
     - Produce and scratch lookups reserved a tracker credit, allocated without
       a fill and kept the credit. The intake stopped after 32 such slices.
     - High
     - Credits only for fetch lookups and release lookups of produce tensors,
       returned on each outcome that starts nothing. Free plus in use equals 32.
     - The credit invariant asserted in all runs, ``+test=produce_credit`` with
       one 64-slice produce tensor, and ``slice_protocol.m`` with a produce
       tensor (planned)
   * - R6
     - After a bank stall two banks could answer one source in the same cycle,
       and the tracker has one write port.
     - Medium
     - Each source takes one answer per cycle, and a bank whose answer is not
       taken holds D3.
     - ``+test=answer_stall``, one bank stalled on its write buffer while
       another answers the same source (planned)
   * - R7
     - No reset clears the lifetime SRAMs. A ``clk`` reset during a release walk
       left a record releasing, and the next descriptor for that tensor blocked
       the queue. Power-on contents did the same.
     - High
     - After each ``clk`` reset all lifetime rows are written free in 128
       cycles, with the descriptor and request readys low.
     - ``+test=reset_x`` in four states with the SRAM models starting at X,
       ``+test=reset_release`` with a descriptor and a consume for that ID in
       the first cycle after reset, and reset transitions in both models
       (planned)
   * - R8
     - Flops behind closed gates saw no edge during reset. Idle banks kept
       valid and busy bits, core ports kept stale beats, and a registered ready
       could accept on the edge where reset took effect.
     - High
     - The internal reset spans at least two edges and is in each gate's
       enable. Ready outputs are forced low by the asynchronous assertion.
     - ``+test=reset_x`` with idle banks and a fill in flight, gate-level runs
       from random start states, and ``+test=reset_clk`` with one core quiet
       (planned)
   * - R9
     - After a ``clk`` reset the memory controller could still deliver up to 512
       beats and 32 completions for old entries, while a new entry is reused
       about 10 cycles after release. Old data landed in new slices.
     - High
     - After each ``clk`` reset the block raises ``mc_flush_valid``, issues no
       request, and drops beats and completions until ``mc_flush_ready``.
     - ``+test=reset_clk`` with a testbench controller that keeps delivering
       old beats and completions at random latency, each slice checked against
       the reference model (planned)
   * - R10
     - A ``clk`` reset alone broke the AHB toggle handshake. A short pulse lost
       a write that was then answered OKAY, a longer one replayed the previous
       access, and ``hclk`` could miss a reset shorter than its period.
     - High
     - The ``clk`` reset reaches ``hclk`` as a four-phase level held until
       acknowledged, accesses get ERROR until it clears, and each side reloads
       its expected toggle from the other's synchronized toggle.
     - ``+test=ahb_clk_reset`` with odd and even access counts before resets of
       1, 4 and 40 cycles, an access pending across the reset and one in the
       first ``hclk`` cycle after, and no register side effect repeated
       (planned)
   * - R11
     - The 8-bit layer counter wraps. Plain compares released a live tensor
       that spanned the wrap, missed the prefetch window for 255 layers and kept
       the wrong last-use layer on reuse.
     - High
     - Layers are compared as serial numbers modulo 256, and lifetime plus
       distance spans fewer than 128 layers.
     - ``+test=layer_wrap`` with a tensor across the wrap from 255 to 0, and the
       compares checked against the reference model for all 256 x 256 pairs
       (planned)
   * - R12
     - The park rule let a fifth back-to-back busy lookup into four slots.
     - Medium
     - A bank grants only while its free slots outnumber the lookups in D1 and
       D2.
     - ``bank_pipeline.m`` with all five sources on one busy entry, and
       ``+test=park_full`` (planned)
   * - R13
     - The skew budget had no OCV term. A tracker-to-bank pair has about 325 ps
       below its common point, the 5% derates added about 30 ps, and skew
       reached about 80 ps.
     - High
     - An OCV row of 28 ps, nominal terms held to 32 ps, LVT trunk and leaves,
       skew measured with the sign-off derates at both corners.
     - The clock report script after clock tree synthesis, at SS and FF with
       derates, on tracker-to-bank, crossbar-to-bank and bank-to-core pairs by
       region (planned)
   * - R14
     - 25 ps for the scan mux and root buffer together is below the kit (29 to
       40 ps for an AO22 mux and 27 to 41 ps for a strong buffer at SS). Taps
       came at 173 to 206 ps and insertion at 400 ps.
     - High
     - Mux 30 ps, root 25 ps and trunk 100 ps with LVT buffers, which puts the
       taps at 155 ps nominal and 163 ps derated.
     - Arrival at each ``u_gate_*`` clock pin at SS with derates, in the clock
       report and checked in CI (planned)
   * - R15
     - About 2,090 south pins at 8 per micron need 264 um on a 250 um edge. The
       fill leg to the far L2 write pins is 200 to 230 um, not 170.
     - Medium
     - 6 pins per micron on M5 and 3 on M7, about 238 um with the ``clk`` gap.
       The fill leg closes at about 640 ps derated (an estimate).
     - The floorplan check in CI on pin sides, order and span, and global-route
       congestion of the south band (planned)
   * - R16
     - 4-bit beat fields break at 4 banks, where a 1 KB slice has 32 beats.
     - Medium
     - Beat fields are 5 bits wide everywhere.
     - Synthesis at ``DIR_BANKS`` = 4, and ``+test=workload`` at 4 banks with
       full 32-beat fills and the L2 write addresses checked (planned)
   * - R17
     - The sign-off power adds the stated SRAM power to the clock-pin energy of
       the SRAM Liberty views (1.345 pJ per edge, about 3.2 mW at 1.2 GHz). The
       SRAM power in the IR analysis is then about three times the estimate.
     - Medium
     - None needed. The reported drop is pessimistic, and the documents mark
       SRAM power and drop as estimates.
     - The sign-off power and IR checks, with the figure per SRAM in the IR run
       record (planned)
   * - S1
     - A lookup held in D2 by an answer stall lost its forwarded row when the
       write buffer drained, and a live tag was overwritten.
     - High
     - D2 captures the resolved row in a hold register in the first held cycle
       and uses it until D2 advances. Completions still update valid and busy.
     - ``bank_pipeline.m`` with an answer stall while the write buffer drains,
       and ``+test=answer_stall`` with two allocations to one set (planned)
   * - S2
     - A descriptor that reached the queue head one layer late
       ((first - current) mod 256 = 255) was outside the window and blocked all
       prefetch.
     - High
     - A difference of 128 to 255 counts as late and issues at once.
       Descriptors are queued fewer than 128 layers before first use.
     - ``+test=late_descriptor`` with descriptors one layer late and 127 layers
       early, and the window rule checked against the reference model
       (planned)
   * - S3
     - A release overtook the expansion of the same tensor. The expander waited
       for a credit, all consumes arrived, the walk freed everything, and the
       expander then allocated slices of a free record that nothing frees.
     - High
     - When the tensor under expansion enters release, the expander cancels its
       remaining and waiting slices. The walk starts once the issued lookups are
       answered.
     - ``+test=release_during_expand``, and ``slice_protocol.m`` with the last
       consume racing the expansion (planned)
   * - S4
     - A set-full answer crossed with the writeback completion that freed a
       way, and the slice waited for a later release that never came.
     - High
     - A release counter per bank, sampled when the lookup is issued. If it has
       changed when the full answer arrives the slice retries at once.
       Writeback completions count as releases.
     - ``+test=set_full_race``, which moves the completion across the full
       answer, and ``slice_protocol.m`` with the same race (planned)
   * - S5
     - Reuse of an active tensor overflowed its 8-bit count (200 + 100 stored
       44) and freed the tensor early.
     - High
     - At most 255 outstanding references per tensor. The carry is detected,
       the record is left unchanged, the descriptor waits until the sum fits,
       and ``COUNT_OVERFLOW`` is raised.
     - ``+test=count_overflow`` (planned)
   * - S6
     - After an ``hclk`` reset alone, the first AHB access could take the answer
       of the aborted one.
     - High
     - The ``hclk`` reset reaches ``clk`` as an acknowledged four-phase level.
       After either reset no access starts until the old one has finished or
       been dropped and both synchronized toggles have settled.
     - ``+test=reset_hclk`` with an access in flight at the reset and one in the
       first ``hclk`` cycle after it (planned)
   * - S7
     - A core with no work in a layer ended it and consumed a tensor of the
       next layer before that layer's reuse descriptor had issued. The consume
       met a record that was releasing and was lost. In other traces such a
       core hit a slice whose release was under way.
     - High
     - A core port holds every request after its own layer end until the
       layer advances. After an advance, lookups and consumes from every port
       wait while the descriptor queue head is due, unless it waits for a
       count overflow. Layer ends are never held by the second rule. The
       intake sends both hold terms from registers.
     - ``slice_protocol.m`` with ``FIX_LAYER_GATE``, which fails on a consume
       of a tensor that is not active when switched off, and ``+test=layers``
       with the case ``model_layer_gate`` checking that the held requests
       leave their ports only after the advance and the reuse's issue
       (planned)
