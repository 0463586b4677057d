Design review
=============

The plan in :doc:`specification` was reviewed before design work by working
concrete cases through it: area and pin counts, timing budgets, the clock and
power plans, and the design's hazards. Rows R1 to R17 come from that review.
Rows S1 to S6 come from a second reading of the revised plan, and row S7 from
the slice protocol model. Rows A1 to A3 review the changes that the RTL made to
the plan's architecture, each against the case it had to face. Rows A4 to A9
review the change that moved the crossbar's core data behind the core gates
and took the load enable off the fill input data, worked through the first
request after a long idle, the enable's setup at its gate, reset behind a
closed gate and scan shift. Row B1 is a fault of the plan's clock budget that
the clock report of the routed layout showed. Rows F1 to F6 review the fine
clock gates of Release 1.2, a new gate level below the ungated tap: F1 to F4
come from a review of the specification and the change alone, worked through
the enable's setup at its gate, reset behind a closed gate, the first request
after a long idle and scan shift, and F5 and F6 from the layout runs. Rows G1
to G9 review the fine clock gates of Release 1.3 in every ``clk`` unit, a second
gate in series below each regional gate. They come from one reading of the
specification and the change alone, worked through the enable's setup at a fine
gate below a regional gate, reset behind two closed gates, the first request
after a long idle with both levels closed, scan shift through both levels and
an SRAM's clock during a gated cycle. Rows H1 to H3 review the load enables
that Release 1.4 gives registers of the intake and the CSRs, from one reading
of the specification and the change alone, worked through the first request
after a long idle with its enable set in the same cycle as the valid, a stall
with valid held and ready low, back-to-back requests across an enable change, an
AHB-Lite write to a CSR in the idle window, reset and scan shift, and rows H4 and
H5 come from the release's layout and equivalence runs. Rows I1 to I5 review the
``REVISION`` register of Release 1.5 from one reading of the specification and
the change alone, worked through a read during and right after a reset on
either clock, a write and every transfer size, and the metal revisions 0, 1, 5
and 15. Rows I6 to I12 review the spare-cell plan in the same way, on a trial
layout, worked through a scan shift with the spare flops off the chains, a
cluster beside an SRAM or under the trunk, repair or the ECO stage sizing or
removing a spare, and a change that needs a flop in a gated region. Rows I13
to I16 come from the trial layouts (``runs/spares_01.rst``). Rows J1 to J4 are
faults of the RTL of Release 1.5 that showed at the ports, each with a case
that failed before its fix. Cases that held are not listed. Each fix is part of the specification.

A name such as ``+test=set_conflict`` is a run of the testbench
``tests/tb_kasese_tsc.sv``. The Murphi models are ``model/slice_protocol.m``
and ``model/bank_pipeline.m``.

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
       ``+test=set_conflict``, and the testbench check in every run that no two
       live slices are answered with one L2 slice
   * - R2
     - A lookup in D3 when its completion passed was parked after the
       completion had gone, and waited for ever. Four such lookups blocked the
       bank.
     - High
     - Park slots are written at the end of D2, and D2, D3 and all slots
       compare the completion bus in each cycle.
     - ``bank_pipeline.m`` with the completion free in any cycle, and
       ``+test=park``, which moves the completion from 10 cycles before to 7
       after busy lookups, with the time-out on each core tag of every run
   * - R3
     - A core port's gate opened only on its request valid. A core that sent
       lookups and went quiet did not get its fill beat, the beat stayed in the
       buffer, and the block deadlocked.
     - High
     - Each gate's enable is an OR of registered terms for all that the region
       loads or holds, and the request input register is ungated.
     - ``+test=quiet_core`` on RTL with real gates and on the netlist, and the
       testbench check in every run that each subscribed beat reaches its core
   * - R4
     - A mixing hash put three live slices of one 512-slice tensor on one set
       with probability 0.99. Only a release that waited on the same tensor's
       consumes could free the set, and the block deadlocked with L2 mostly
       empty.
     - High
     - Placement p = (slice + 2 x tensor ID) mod 2,048. The compiler keeps at
       most two live slices per set, and a waiting slice is counted and raises
       ``SET_FULL``.
     - ``+test=set_conflict`` with a 512-slice tensor and a three-tensor
       layer, ``slice_protocol.m`` with three slices on one set, and the
       testbench's set occupancy check in every run, which fails a
       descriptor that puts a third live slice on a set and a ``CNT_SET_FULL``
       with no crowded set (bad case ``+test=workload +crowd_sets``). The
       reference model's self-test checks the same rule
       (``crowded_places``)
   * - R5
     - Produce and scratch lookups reserved a tracker credit, allocated without
       a fill and kept the credit. The intake stopped after 32 such slices.
     - High
     - Credits only for fetch lookups and release lookups of produce tensors,
       returned on each outcome that starts nothing. Free plus in use equals 32.
     - ``+test=credits`` with one 64-slice produce tensor and every tracker
       entry busy in every bank, ``slice_protocol.m`` with a produce tensor,
       and the credit invariant checked on every cycle outside reset in all
       runs of ``scripts/run_bench.sh`` (bad case ``+test=credits
       +break_credit``). The sign-off bench stays at the ports and does not
       check it
   * - R6
     - After a bank stall two banks could answer one source in the same cycle,
       and the tracker has one write port.
     - Medium
     - Each source takes one answer per cycle, and a bank whose answer is not
       taken holds D3.
     - ``+test=park`` with answer stalls on core 0 while allocations share a
       set
   * - R7
     - No reset clears the lifetime SRAMs. A ``clk`` reset during a release walk
       left a record releasing, and the next descriptor for that tensor blocked
       the queue. Power-on contents did the same.
     - High
     - After each ``clk`` reset all lifetime rows are written free in 128
       cycles, with the descriptor and request readys low.
     - The four-state check (``make four-state``) with the SRAM models
       starting at X, ``+test=reset_clk`` with a descriptor and a consume for
       that ID in the first cycle after reset, and ``slice_protocol.m`` with a
       ``clk`` reset in any state (``FIX_LIFE_INIT``)
   * - R8
     - Flops behind closed gates saw no edge during reset. Idle banks kept
       valid and busy bits, core ports kept stale beats, and a registered ready
       could accept on the edge where reset took effect.
     - High
     - The internal reset spans at least two edges and is in each gate's
       enable. Ready outputs are forced low by the asynchronous assertion.
     - The four-state check (``make four-state``) with a fill in flight,
       gate-level runs from random start states, and ``+test=reset_clk`` with
       one core quiet
   * - R9
     - After a ``clk`` reset the memory controller could still deliver up to 512
       beats and 32 completions for old entries, while a new entry is reused
       about 10 cycles after release. Old data landed in new slices.
     - High
     - After each ``clk`` reset the block raises ``mc_flush_valid``, issues no
       request, and drops beats and completions until ``mc_flush_ready``.
     - ``+test=reset_clk`` with a testbench controller that keeps delivering
       old beats and completions at random latency, each slice checked against
       the testbench scoreboard
   * - R10
     - A ``clk`` reset alone broke the AHB toggle handshake. A short pulse lost
       a write that was then answered OKAY, a longer one replayed the previous
       access, and ``hclk`` could miss a reset shorter than its period.
     - High
     - The ``clk`` reset reaches ``hclk`` as a four-phase level held until
       acknowledged, accesses get ERROR until it clears, and each side reloads
       its expected toggle from the other's synchronized toggle.
     - ``+test=reset_clk`` with odd and even access counts before resets of
       1, 4 and 40 cycles, an access pending across the reset and one in the
       first ``hclk`` cycle after, and no register side effect repeated
   * - R11
     - The 8-bit layer counter wraps. Plain compares released a live tensor
       that spanned the wrap, missed the prefetch window for 255 layers and kept
       the wrong last-use layer on reuse.
     - High
     - Layers are compared as serial numbers modulo 256, and lifetime plus
       distance spans fewer than 128 layers.
     - ``+test=layers`` with tensors across the wrap from 255 to 0, and the
       reference model's self-test, which checks the model's own compare
       against the rule for all 256 x 256 pairs
   * - R12
     - The park rule let a fifth back-to-back busy lookup into four slots.
     - Medium
     - A bank grants only while its free slots outnumber the lookups in D1 and
       D2.
     - ``bank_pipeline.m`` with all five sources on one busy entry, and
       ``+test=park`` with twelve core lookups and a reuse on one busy slice
   * - R13
     - The skew budget had no OCV term. A tracker-to-bank pair has about 325 ps
       below its common point, the 5% derates added about 30 ps, and skew
       reached about 80 ps.
     - High
     - An OCV row of 28 ps, nominal terms held to 32 ps, LVT trunk and leaves,
       skew measured with the sign-off derates at both corners.
     - ``make clock-report`` in CI after clock tree synthesis, at SS and FF
       with the sign-off derates: the worst setup and hold skew of the
       tracker-to-bank, crossbar-to-bank and bank-to-core pairs for each pair
       of regions, each held to 60 ps, and the bad case
       ``tests/cases/clock_report_missed.json``
   * - R14
     - 25 ps for the scan mux and root buffer together is below the kit (29 to
       40 ps for an AO22 mux and 27 to 41 ps for a strong buffer at SS). Taps
       came at 173 to 206 ps and insertion at 400 ps.
     - High
     - Mux 30 ps, root 25 ps and trunk 100 ps with LVT buffers, which puts the
       taps at 155 ps nominal and 163 ps derated.
     - ``make clock-report`` in CI: the late arrival at each ``u_gate_*``
       clock pin at SS and FF with the sign-off derates, held to 170 ps, and
       the bad case ``tests/cases/clock_report_missed.json``
   * - R15
     - About 2,090 south pins at 8 per micron need 264 um on a 250 um edge. The
       fill leg to the far L2 write pins is 200 to 230 um, not 170.
     - Medium
     - 6 pins per micron on M5 and 3 on M7, about 238 um with the ``clk`` gap.
       The fill leg closes at about 640 ps derated (an estimate).
     - ``make check-floorplan`` in CI on pin sides, order, counts and spans
       against :doc:`pin_order`, and on at most 6 pins per micron on M5 and 3
       on M7 inside the core, with the bad cases ``bad_pin_order.tcl`` and
       ``bad_pins.txt``. ``make check-floorplan-band`` in CI on gcells over
       capacity in the global route within 20 um of the south edge, with the
       bad case ``south_band_overflow.txt``. The placed south pins span
       254.4 um (signoff-05), more than the 238 um planned, because the M5
       slots under the power straps stay empty
   * - R16
     - 4-bit beat fields break at 4 banks, where a 1 KB slice has 32 beats.
     - Medium
     - Beat fields are 5 bits wide everywhere.
     - Synthesis at ``DIR_BANKS`` = 4, and ``+test=workload`` at 4 banks
       (``make bench-banks4``), with 384 fills of 32 beats and each of the
       12,288 L2 write addresses checked against the scoreboard
   * - R17
     - The sign-off power adds the stated SRAM power to the clock-pin energy of
       the SRAM Liberty views (1.345 pJ per edge, about 3.2 mW at 1.2 GHz). The
       SRAM power in the IR analysis is then about three times the estimate.
     - Medium
     - None needed. The reported drop is pessimistic, and the documents mark
       SRAM power and drop as estimates.
     - The sign-off power and IR checks, with each SRAM's Liberty power, the
       stated figure and their sum in ``runs/pdn_02.rst`` (67.8 mW for the 16
       SRAMs, 31.0 mW of it in the fill buffer)
   * - S1
     - A lookup held in D2 by an answer stall lost its forwarded row when the
       write buffer drained, and a live tag was overwritten.
     - High
     - D2 captures the resolved row in a hold register in the first held cycle
       and uses it until D2 advances. Completions still update valid and busy.
     - ``bank_pipeline.m`` with an answer stall while the write buffer drains,
       and ``+test=park`` with answer stalls while two allocations share a set
   * - S2
     - A descriptor that reached the queue head one layer late
       ((first - current) mod 256 = 255) was outside the window and blocked all
       prefetch.
     - High
     - A difference of 128 to 255 counts as late and issues at once.
       Descriptors are queued fewer than 128 layers before first use.
     - ``+test=layers`` with descriptors one layer late and 127 layers early,
       and the reference model's self-test, which checks the model's own window
       against the rule for all layer pairs at distances 0 to 15
   * - S3
     - A release overtook the expansion of the same tensor. The expander waited
       for a credit, all consumes arrived, the walk freed everything, and the
       expander then allocated slices of a free record that nothing frees.
     - High
     - When the tensor under expansion enters release, the expander cancels its
       remaining and waiting slices. The walk starts once the issued lookups are
       answered.
     - ``+test=release``, and ``slice_protocol.m`` with the last consume
       racing the expansion
   * - S4
     - A set-full answer crossed with the writeback completion that freed a
       way, and the slice waited for a later release that never came.
     - High
     - A release counter per bank, sampled when the lookup is issued. If it has
       changed when the full answer arrives the slice retries at once.
       Writeback completions count as releases.
     - ``+test=set_conflict``, which moves the completion across the full
       answer, and ``slice_protocol.m`` with the same race
   * - S5
     - Reuse of an active tensor overflowed its 8-bit count (200 + 100 stored
       44) and freed the tensor early.
     - High
     - At most 255 outstanding references per tensor. The carry is detected,
       the record is left unchanged, the descriptor waits until the sum fits,
       and ``COUNT_OVERFLOW`` is raised.
     - ``+test=layers`` with 200 + 100 references on one tensor
   * - S6
     - After an ``hclk`` reset alone, the first AHB access could take the answer
       of the aborted one.
     - High
     - The ``hclk`` reset reaches ``clk`` as an acknowledged four-phase level.
       After either reset no access starts until the old one has finished or
       been dropped and both synchronized toggles have settled.
     - ``+test=reset_hclk`` with an access in flight at the reset and one in the
       first ``hclk`` cycle after it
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
       with the case ``model_layer_gate``, which checks that the held
       requests are answered and take effect only after the advance and the
       reuse's issue, and that each port takes at most one of them into its
       queue
   * - A1
     - The directory's live bit moved into the SRAM tag and its busy state
       into a table by tracker entry. The SRAM keeps its rows through a
       ``clk`` reset, so lookups after the reset would hit stale slices.
     - High
     - After each ``clk`` reset every bank writes its 256 rows to zero, one a
       cycle, and grants nothing until the clear ends. Lookups wait in the
       crossbar.
     - ``+test=reset_clk``, and the four-state check (``make four-state``)
   * - A2
     - The gated share of the ``clk`` registers came out at 85.9%, not the
       92% estimated, because the crossbar, the tracker's credit and start
       registers and the fill input valid stayed ungated besides the intake,
       CSRs and request input registers. The margin to the 85% floor is 0.9
       points.
     - Medium
     - None in the RTL. The share is measured on every clock tree, and a
       share below 85% fails the check.
     - ``make clock-report``, which fails below 85%
   * - A3
     - With the ready inputs registered, a one-deep output per destination
       gets its slot back three edges after the read that used it, so a beat
       leaves only every third cycle, where one a cycle is required.
     - High
     - Credit flow control with three slots per destination (the output
       register and two spares), counted in registers. The buffer reads a
       beat only when each of its destinations has a slot, and no ready input
       reaches that decision.
     - ``+test=workload`` with its ``FIGURE fill_cycles_per_slice``, and
       ``+test=latency``
   * - A4
     - The crossbar's request and answer data of core k moved behind core k's
       gate. A push or an answer written on an edge where that gate is closed
       would be lost after a long idle, and the core would wait for its answer.
     - High
     - A push comes from the core port's registered request, which holds the
       gate open. Each answer write follows a bank's registered answer request
       for core k, which is a term of the core gate's enable.
     - Every bench run on RTL with the real gate models, ``+test=quiet_core``,
       and the internal check ``core data write`` of ``scripts/run_bench.sh``
       that each push and answer write into core k's data finds
       ``core_enable[k]`` high (bad case ``+drop_core_enable``)
   * - A5
     - The new enable term starts in the directory banks at the north edge,
       about 250 um from the core gates, where every other enable starts in its
       own region.
     - Medium
     - None in the RTL. The term is an OR of registered answer requests.
     - The sign-off setup check of every gate's enable pin, with +91.9 ps at
       SS for the worst core gate (``u_gate_core_1``) in run signoff-05
       (``runs/signoff_05.rst``)
   * - A6
     - The fill input data register lost its load enable, so a beat that is
       not accepted, or any data the controller drives between beats, enters it.
     - Low
     - None needed. The register is read only in the cycle after an accept, and
       the fill gate is open on both edges.
     - The testbench scoreboard of every beat in every run, with a memory
       controller model that drives random words on ``mc_fill_data`` in every
       cycle with ``mc_fill_valid`` low
   * - A7
     - The moved crossbar data has no reset and keeps stale words behind a
       closed gate through a ``clk`` reset.
     - Medium
     - None needed. The queue counts and pointers stay on ``clk`` with reset,
       and the gates' reset term opens every gate while reset lasts, so no
       stale word is read as valid.
     - ``+test=reset_clk`` with one core quiet, and the four-state check
       (``make four-state``)
   * - A8
     - Each core region gains a far group of flops in the crossbar, which
       the clock structure did not plan for.
     - Medium
     - None in the RTL. The clock stage builds each region's leaf tree over
       all its flops.
     - The clock report's pairs by region (``make clock-report``, and
       ``make clock-report-routed`` in sign-off): crossbar to bank 43.8 and
       -50.2 ps, bank to core 45.9 and -40.3 ps (setup and hold skew) at SS on
       the routed layout of run signoff-05 (:doc:`checks`)
   * - A9
     - In shift the moved crossbar data joins the chains of the core regions,
       whose gates must pass ``scan_clk`` on every shift edge.
     - Low
     - None needed. ``scan_en`` drives every gate's test pin, so each gate is
       open in shift and capture alike.
     - The scan shift simulation through every chain on the routed netlist
       (``make scan-shift``)
   * - B1
     - The fill region holds the fill buffer in the west and the L2 write
       registers about 150 um east of it, behind one gate. Its gate drives a
       branch buffer ahead of a west and an east branch, and the east branch
       has a repeater, before the leaf trees begin, so the gate and leaf terms
       (165 ps, 173.2 ps derated) cannot hold for it. Every other tree is
       padded below its gate to its arrival and exceeds the terms too.
     - Low
     - None in the design. The budget below the gates is derived again from
       the routed tree, with a term for the branches and pads that spends the
       margin term, and the insertion, skew and tap limits hold. Holding the
       plan's term would need the L2 write registers behind a gate of their
       own, which the plan's 17 gates do not have.
     - The clock report's budget by term (``make clock-report-routed``): gate
       clock pin to latest register 187.4 to 215.1 ps at SS, insertion
       355.5 ps, in run signoff-05 (``runs/signoff_05.rst``). For Release 1.2
       the specification derives the budget below the gates again from the
       routed tree (Insertion and skew budget), 220.5 ps derated, against
       184.7 to 219.5 ps at SS and an insertion of 362.0 ps in run signoff-06
   * - F1
     - A fine gate adds a cell in series in its registers' clock path, and the
       tree builder compensates it only to within about 20 ps, while the skew
       budget keeps 4 ps of margin. With Release 1.1's 51.5 ps across regions,
       intake registers 20 ps early or late would give 71.5 ps against 60 ps.
     - Medium
     - The layout balances every fine gate against its tree on global routes
       and again on the sign-off extraction, moving it up the tree, padding it
       or sizing it, and balances the trees on the middle of their range; the
       crossbar, whose gated groups set 64 ps, keeps its multiplexers
       (``runs/cts_03.rst``).
     - The routed clock report, which counts the fine-gated registers in every
       pair (``make clock-report-routed``): 53.1 and -54.1 ps at SS, 48.6
       and -48.5 ps at FF, across all ``clk`` pairs in run signoff-06, the
       ungated region 43.9 and -47.9 ps within
   * - F2
     - The gates that synthesis adds open on the shared reset ``rst``, which
       reaches about 19,000 loads and reached the regional gates' enables about
       175 ps late. At a fine gate moved up its tree, the reset term could miss
       the gate's latch, so that a gated counter or control field loads on the
       first edge after reset ends.
     - Medium
     - None in the RTL. The sign-off timing check times every ICG enable at SS
       and FF with the extracted wires, and fails on a miss.
     - The sign-off slack check in run signoff-06, which passed with +6.3 ps
       of setup at SS over every end; ``make fine-gate-enables`` on its
       database gives +213.8 ps from the reset synchronizers to the nearest
       fine gate enable at SS, and +42.6 ps at the worst fine gate enable
   * - F3
     - The RTL gates of the intake and core port queues take their enables from
       ``desc_valid`` and ``corek_req_valid`` at the pins, which synthesis had
       judged too late to gate. If the enable missed the gate's latch, the
       entry would keep the descriptor or request of one lap earlier and issue
       it again.
     - Medium
     - None in the RTL. The input budgets stand in the constraints, and the
       sign-off timing check times each gate's enable from the ports.
     - The sign-off slack check in run signoff-06; ``make fine-gate-enables``
       on its database gives +86.2 ps from ``desc_valid`` and +127.8 ps from
       the core request valids to the gates' enables at SS, with the input
       delays of the constraints
   * - F4
     - The crossbar's per-core request and answer data sit behind the core
       gates, and gating ``u_dir_xbar`` in synthesis put a second gate in
       series there, which the specification did not describe.
     - Low
     - The crossbar is no longer gated in synthesis (row F1), so no register
       has two gates in series.
     - The clock report lists every fine gate that it passes through: 101 in
       run signoff-06, none of them in ``u_dir_xbar``
   * - F5
     - The RTL gates drove 54 and 32 registers directly, and the clock report
       of the clock tree stage read 91.6 ps of clock slew at the typical corner
       behind them, against 60 ps.
     - Medium
     - Each RTL gate drives at most 16 registers, as a synthesized gate does.
     - ``make clock-report`` on the clock tree stage, which fails on slew over
       60 ps at the typical corner: 43.3 ps at most in the ungated region in
       the build of run signoff-06
   * - F6
     - Moving a late fine gate up its tree left a leaf buffer with no load, whose
       net the extraction skipped, so that the routed clock report stopped on an
       unannotated clock net.
     - Low
     - The clock tree stage takes out buffers left without loads.
     - The clock report, which fails on a clock net without parasitics: run
       signoff-06 read every clock net annotated
   * - G1
     - A fine gate's enable is a register's load enable, such as a bank grant or
       the D2 hit after the SRAM read, now checked at the ICG's enable pin,
       whose clock arrives a gate delay ahead of the registers and needs more
       setup than a flop's D. The clock tree stage also moves each gate to the
       middle of its registers, away from its enable logic.
     - Medium
     - None in the RTL. The sign-off timing check times every ICG enable at SS
       and FF with the extracted wires, and fails on a miss.
     - ``make fine-gate-enables`` on the routed build of commit 28168d8,
       whose layout run signoff-08 repeated exactly: +60.0 ps of setup at the worst of 1,378 fine
       gate enables at SS, +71.3 ps of hold; the sign-off slack check of run
       signoff-08
   * - G2
     - The fine gates below a regional gate open on the shared reset ``rst``,
       which reached the regional gates' enables about 175 ps late. A fine
       gate has a clock a gate delay earlier than a register, so the reset
       term could miss it at release, and a register behind two closed gates
       would load data on the first edge after reset instead of keeping its
       reset value.
     - High
     - None in the RTL. Synthesis opens every fine gate whose registers have a
       synchronous reset while the reset is asserted; the equivalence proof
       of the final netlist covers that term, and the timing checks cover its
       arrival.
     - ``make fine-gate-enables``: +138.6 ps from the reset synchronizers to
       the nearest fine gate enable at SS; the equivalence proof of the final
       netlist and the four-state reset run of run signoff-08
   * - G3
     - The RTL gates of the intake and core port queues take their pushes from
       ``desc_valid`` and ``corek_req_valid``, and the clock tree stage now
       moves them to the middle of their registers, further from the input
       pins, on the paths that held the block's worst setup slack in Release
       1.2.
     - Medium
     - None in the RTL. The input budgets stand in the constraints.
     - ``make fine-gate-enables``: +110.6 ps from ``desc_valid`` and +114.3 ps
       from the core request valids at SS; the sign-off slack check of run
       signoff-08
   * - G4
     - Scan shift needs every one of the 1,378 fine gates open on
       ``scan_en``; a gate whose test pin the layout missed would stop its
       registers' shift, and the second gate in series below a regional gate
       doubles the places where that can happen.
     - Low
     - The layout ties the test pin of every ICG outside the regional gates to
       ``scan_en`` after the floorplan.
     - The scan swap's log ("1374 fine clock gates opened by scan_en" in
       ``clk``, and the AHB bridge's four) and ``make scan-shift``, which
       shifts every chain through the final netlist in run signoff-08
   * - G5
     - Gating the crossbar in synthesis in Release 1.2 set 64 ps of skew on
       crossbar to bank pairs, and Release 1.3 gates it again, in groups of 2
       bits or more, beside registers that load every cycle.
     - High
     - The clock tree stage places each fine gate at its registers and evens
       out the register groups of each leaf tree towards its median, by
       sizing and pads, and the ECO stage does the same again on the sign-off
       extraction.
     - ``make clock-report`` and ``make clock-report-routed``, which list the
       crossbar to bank pairs against 60 ps at SS and FF: 56.5 ps at SS
       across all ``clk`` pairs on the routed build of the Release 1.3 flow,
       and the figures of run signoff-08
   * - G6
     - The fill region's insertion had 18 ps left under 380 ps, and a fine
       gate added as a level below the leaf buffers would take 25 to 35 ps.
     - Medium
     - The fine gate takes the place of a leaf buffer: it is a sink of the
       leaf tree whose delay the tree builder counts. The regional gates are
       the LVT cell of their size, and the head of the fill region's
       branches stands at the middle of its registers, which keeps the west
       branch without a repeater.
     - The clock report's insertion: 366.5 ps on the clock tree stage and
       363.2 ps routed in the builds of the Release 1.3 flow, against 380 ps
   * - G7
     - Synthesis inserts RVT gates while the leaf trees are LVT, so groups
       evened at SS could split apart at FF.
     - Low
     - The clock tree stage sizes every fine gate among the LVT ICG cells.
     - The routed DEF of the Release 1.3 flow holds no RVT ICG cell; the
       clock report's FF skew, 39.9 ps across all ``clk`` pairs
   * - G8
     - The outline of the RTL freeze no longer follows the gated netlist, and
       the south pins' nominal span of about 254 um does not fit a core sized
       at 62%.
     - High
     - The outline is derived again from the gated netlist (Floorplan,
       Outline), and the south pin densities are raised by 4%.
     - ``make check-floorplan`` and ``make utilization`` (61.68% at the
       floorplan), ``make pin-doc-check``
   * - G9
     - A trial setting of the thread count (``FLOW_THREADS``) would give a
       release build other results than the recorded runs.
     - Low
     - None. No make target and no CI step sets it; trials only.
     - The stage logs of run signoff-08, which run at 8 threads
   * - H1
     - An X on an event input of the CSRs no longer reaches the counters in
       four-state RTL simulation, since a step register whose next value is
       X holds its value; the four-state check would then miss such an X, which
       a gate-level run still shows.
     - Low
     - None. Every event comes from a register with a reset, and no event is X
       after reset in any run.
     - ``make four-state``; a lockstep run of the released and changed CSRs
       over 525,000 cycles with no difference at any read
   * - H2
     - The lifetime operation register has no reset and now loads only on a
       grant, so ``life_tensor``, and with it the read address of the four
       lifetime SRAMs, is X from reset until the first lifetime grant.
     - Low
     - None. The SRAMs' read enable is low until then, and the banks read the
       operation only under ``life_valid``.
     - ``make four-state`` (no X at any control output or register read);
       all 12 testbench runs, and a lockstep run of the block against the
       Release 1.3 RTL under the testbench with no difference at the ports
   * - H3
     - The new enables come from late paths, the event wires from every unit
       and the lifetime grant arbitration, so synthesis might keep their
       multiplexers and save nothing.
     - Low
     - None needed: synthesis gates them with 17 more fine gates.
     - The register record of synthesis and ``make idle-registers``: 96 fewer
       flops clocked in the idle window (``runs/power_04.rst``);
       ``make fine-gate-enables`` on the build of run signoff-09, whose worst
       enable setup over all 1,395 fine gates is +45.2 ps at SS
   * - H4
     - The clock trunk's planned double width is not a width of the kit's M6
       and M7 table, and the router wrote it at the default width without the
       rule's spacing, so the trunk had neither the width nor the spacing
       that the plan gives it.
     - Medium
     - The trunk's rule is the default width at double spacing (Clocks); the
       wider legal width made the taps about 7 ps later.
     - ``make check-trunk-width``, which measures width and spacing from the
       delivered DEF (``runs/trunk_02.rst``)
   * - H5
     - The equivalence tool cannot pair fine clock gates behind a regional
       gate that the scan clock multiplexer feeds, so the final netlist has no
       proof from it.
     - Medium
     - None in the design. The sign-off command's equivalence check proves the
       final netlist, and the row ``own:equivalence`` of ``signoff/pending``
       holds the tool's missing verdict open.
     - The equivalence cases in ``tools/`` and ``runs/equivalence_01.rst``;
       the sign-off command's equivalence check of the release run
   * - H6
     - The layout tool's timing model writer undercounts a path through the
       full adder's carry-to-sum arc (``FAx1``, CON to SN), so the hand-off
       Liberty model gave ``desc_valid`` 1.01 ps more setup slack at SS than
       flat timing, an optimistic model at the chip.
     - Medium
     - Synthesis and repair leave ``FAx1`` out, so no such arc is in the
       block.
     - The views' model check (``make views``), and ``make views-model-case``
       on a four-cell case (``runs/cts_06.rst``)
   * - H7
     - The clock report required bank-to-core-port pairs, and every such path
       on the layout ran through a scan chain link into a scan input, so a
       layout whose chains link no bank to a core port failed the report for
       no fault of its clock.
     - Low
     - The third pair class is bank to crossbar, the answers' functional
       route.
     - ``make clock-report-case``, with its bad case written from a real run
       by ``scripts/clock_report_case.py`` (``doc/checks.rst``)
   * - I1
     - The testbench never reads ``REVISION`` and cannot build the block at
       another metal revision, so a fault of the register would pass it.
     - Medium
     - A testbench of its own reads and writes ``REVISION`` with every
       transfer size, back to back and across resets on both clocks, at
       revision 0 and built at revision 1. The sign-off command's coverage and
       mutant checks run the locked testbench alone.
     - ``make bench-revision``, with its bad case ``+expect_revision=1``, and
       ``make bench-revision-trial``
   * - I2
     - The specification read as if a new synthesis at ``METAL_REVISION`` N
       made metal revision N, but a new synthesis builds other logic (63,250
       cells at 5 against 63,224 at 0).
     - Medium
     - A metal revision is made only by moving nets on the routed database of
       its base release; the RTL at N, synthesized, is the reference that the
       changed layout is proved equal to (Metal revision).
     - The metal-only change and its sign-off checks (``make metal-signoff``,
       ``runs/metal_01.rst``)
   * - I3
     - The specification said that ``set_dont_touch`` keeps the bit's net. It
       keeps the tie cells; the net survives because synthesis does not look
       through an instantiated cell.
     - Low
     - The specification says so, and the layout names the net and keeps it.
     - ``make spare-reach`` checks in the delivered DEF that each bit's tie
       cells abut and that exactly one of them drives a load
   * - I4
     - Only a step from 0 to 1 was described. Software also needs to know what
       the field counts, what follows 15 and what older parts answer.
     - Low
     - A step moves one net for every bit that differs, in either direction;
       the field restarts at 0 with new base layers, and releases before 1.5
       answer ERROR at ``0x044`` (``doc/interface.rst``).
     - None beyond the trial, which moves one net from 0 to 1
   * - I5
     - A ``METAL_REVISION`` above 15 was cut to 4 bits without an error.
     - Low
     - Synthesis refuses a value outside 0 to 15.
     - ``make synth METAL_REVISION=16`` stops with that message
   * - I6
     - On the first grid the even rows ended 18.5 um short of the core's east
       edge, so the port buffers in the south-east corner lay up to 27.8 um
       from the nearest spare of 11 kinds, over the 25 um reach.
     - High
     - Even rows run from the west to the east end of the core, 4 um inside
       it, and odd rows stand at the middles (Spare cells).
     - ``make spare-reach`` on the delivered DEF, and ``make
       spare-reach-case``, in which one cluster is taken out
   * - I7
     - The routine that moves grid points out of the SRAMs left six points of
       the first grid between mirrored SRAM pairs, whose halos abut, and
       legalization stacked their cells in 1.4 um wide channels at an SRAM's
       pin side.
     - Medium
     - A side that lands in another SRAM's halo, or within 8 um of a cluster
       already placed, is passed over, and a point with no side left is
       dropped (one, in the north-east corner). Each spare is put on a free
       site and fixed before the logic is legalized.
     - The sign-off command's placement check and ``make spare-reach`` on the
       delivered DEF; no check measures a cluster's shape
   * - I8
     - The rule for clocking a spare flop did not say which leaf net, nor when
       a fine gate's net may be taken, and a spare clock gate's test enable,
       tied low, would leave its registers out of the shift.
     - Medium
     - The flop takes the leaf net on the clock pins of the registers it
       joins, a fine gate's net only when it loads on that gate's enable, and
       a used clock gate's test enable moves to ``scan_en`` (Spare cells).
     - None: the trial keeps its spare flop's clock tied low
   * - I9
     - The route check failed on the 70 spare flops' clock pins as unclocked,
       the scan shift check did not list the spare flops, and the clock power,
       idle power and fine-gate scripts counted the spare clock gates as fine
       gates.
     - Medium
     - Each counts the cells named ``spare_`` apart. The scan shift check
       passes a spare flop only with its clock, data and scan inputs on its
       cluster's tie-low net.
     - ``make check-route-case`` and ``make scan-shift-case``, each with a
       spare beside a real fault
   * - I10
     - Dont_touch on the spares is not exercised by the ECO stage's repair,
       since no timing path passes through them.
     - Low
     - A check tempts the spares with a resize by hand, ``remove_buffers``,
       ``eliminate_dead_logic`` and ``repair_design``, and every one is kept.
       Without the marks, ``eliminate_dead_logic`` removes a cluster's 16
       logic cells, and ``remove_buffers`` removes a spare buffer that it is
       given by name even when the buffer is dont_touch, so an ECO script must
       never name a spare to it (Spare cells).
     - ``make spare-keep`` and its two bad cases; the metal-only change counts
       the spare cells marked dont_touch on the released database
   * - I11
     - The starting-utilization check read the floorplan DEF, which holds no
       spares.
     - Low
     - The check adds the spares' area from the delivered DEF.
     - ``make utilization``
   * - I12
     - A change that puts a spare clock gate to use would leave it out of the
       clock report's and the idle power check's fine gates, which pass over
       cells named ``spare_``.
     - Low
     - The specification says that such a change renames the gate or adds it
       to their fine gates.
     - None
   * - I13
     - On the first trial layout with spares the ECO stage's routes took
       4.1 ps of the 7.6 ps of hold that its repair left on a crossbar scan
       input, ending at +3.5 ps against the 5 ps aim.
     - Medium
     - The ECO stage's hold repair asks for 10 ps.
     - The ECO stage's hold figure on the release build
       (``runs/signoff_11.rst``)
   * - I14
     - Left to the legalizer, the spare clusters in full channels moved, one
       by 22 um, and a point moved out of an SRAM carried its new height to
       the rest of its row, so the routed trial missed the 25 um reach by up
       to 2.4 um beside directory bank 6.
     - High
     - Each spare goes on a free site of its row and is fixed before the
       logic is legalized, and every grid point starts from its own row.
     - ``make spare-reach`` on the placement and delivered DEFs
   * - I15
     - On a trial the ECO stage's clock balance took setup from +7.2 ps to
       -3.1 ps, and the setup repair did not run, since it was decided on the
       slack before the balance; the routes then took hold from 10.0 ps to
       2.0 ps.
     - Medium
     - The setup repair is decided after the balance, and where the
       delivered database still has setup under 0 or hold under 5 ps, a
       second pass repairs from it with its clock trees as they are.
     - The ECO stage's figures on the release build
       (``runs/signoff_11.rst``)
   * - I16
     - A fine clock gate of directory bank 1 drives one register 68 um from
       the rest, and its size, chosen for the group's arrival, gave 60.6 ps of
       clock slew at the typical corner against the clock report's 60 ps.
     - Medium
     - After the groups are balanced, a driver whose registers' slew at the
       slow corner exceeds 70 ps is sized again, sharp first. Sizing every
       group sharp first instead moved the routed skew to 61.6 ps.
     - ``make clock-report-routed`` on the release build
   * - J1
     - A write of ``CTRL.CORES`` that left out the cores still in a partly
       ended layer stopped the layer for good: the advance was tested only in
       a cycle that took a layer end, and the enabled cores' next layer ends
       were held in their ports.
     - High
     - The intake tests its marks against ``CTRL.CORES`` in every cycle
       (Layer end and expiry).
     - ``+test=layers``, a ``CTRL.CORES`` write that leaves out the two
       cores still in the layer
   * - J2
     - Every advance restarted the expiry sweep at row 0, so while the layers
       were shorter than a sweep the later rows were never read, and after 128
       such layers an expired record no longer looked behind and stayed active.
     - High
     - The sweep goes on from its position and stops 512 steps after the
       latest advance, and an advance waits while 63 layers have passed since
       the sweep last passed row 0 or stood idle, which bounds the release at
       512 sweep steps (Layer end and expiry).
     - ``+test=layers``, the cases of 130 short layers and of 130 layers
       whose consumes take the sweep's cycles
   * - J3
     - A sweep step granted before an advance judged its row against the new
       layer, so a consume of the current layer that followed it one cycle
       later found the record releasing and raised ``CONSUME_ERROR`` and
       ``EXPIRY``.
     - Medium
     - The step carries the layer of its grant to L2 in the operation's
       last-use field.
     - ``+test=layers``, 48 consumes 1 to 8 cycles after an advance
   * - J4
     - ``ahb_hreadyout`` could read 0 at the first ``hclk`` edge of a
       power-up reset, from the early-access term of two registers without
       reset.
     - High
     - The early access counts only once the first stage of the reset
       synchronizer has released. The sign-off command's reset scheme lets
       that stage feed the second alone, so the ``hresetn`` crossing is
       listed with its reason (Resets) and is not verified
       by the command.
     - ``make four-state`` from an X-to-0 reset at time 0, and
       ``+test=reset_hclk`` from an all-ones start in ``make bench``
