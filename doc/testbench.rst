Testbench
=========

The testbench ``tests/tb_kasese_tsc.sv`` checks ``kasese_tsc`` at its ports
against :doc:`interface`. It instances the block once, as ``dut``, drives every
interface from a model, and keeps a scoreboard of what the specification allows
at each moment. Each run prints its progress as it goes and ends with ``BENCH
PASS``, or with ``BENCH FAIL`` and the reason followed by ``$fatal``.

The sign-off bench check builds the testbench as it stands: at the default of 8
banks, and at the ports alone, because the same runs go on to the netlists.
Two defines, which only ``scripts/run_bench.sh`` sets, add to that build:

=====================  =========================================================
Define                 Effect
=====================  =========================================================
``INTERNAL_CHECKS``    The checks of section Internal checks, which read names
                       inside the RTL. Always set by ``scripts/run_bench.sh``.
``BENCH_DIR_BANKS``    Builds the block with ``DIR_BANKS`` at this value and
                       sizes the scoreboard to match (32 beats a slice at 4
                       banks). Set by ``BENCH_BANKS=4``.
=====================  =========================================================

Running the testbench
---------------------

``scripts/run_bench.sh`` builds the testbench in Verilator (``--binary
--timing``, 4 jobs) under ``build/bench`` (or ``$BENCH_BUILD``) and runs each run
from the project's root with ``+period_ns=0.833`` added last, as the sign-off
bench check does. It prints one line per run with its verdict, wall time and
figures, and exits non-zero when any run fails. After the chosen runs it runs
their variants, which must pass as well. The one variant runs ``reset_hclk``
with ``+verilator+rand+reset+1``, which starts every register of the build at 1
(Verilator's ``--x-initial unique``, its default), as the netlist runs from an
all-ones start do. With ``--cases`` it then runs the bad cases of section Bad
cases, each of which must fail with its own report.

.. code-block:: sh

   scripts/run_bench.sh                         # all twelve runs
   scripts/run_bench.sh park layers             # some runs
   scripts/run_bench.sh --cases                 # the twelve runs, then the bad cases
   BENCH_BANKS=4 scripts/run_bench.sh workload  # the workload at 4 banks
   BENCH_ARGS=+verbose scripts/run_bench.sh     # print every transfer
   BENCH_BUILD=DIR BENCH_FILES=LIST scripts/run_bench.sh   # another build folder or RTL list

``make bench`` runs the twelve runs and the bad cases, and ``make bench-banks4``
the workload at 4 banks, whose build goes to ``obj_banks4`` and its logs to
``logs_banks4`` in the build folder.

A run is chosen with ``+test=NAME``. ``+watchdog_us=N`` moves the watchdog of a
run, which is 60 us of simulated time by default, against 40 us for the longest
run (``layers``). A build took 10 minutes alone on the shared machine and up to
25 minutes beside two other builds, and the twelve runs together take about
2.5 seconds.

Models
------

================  ===========================  ==================================================
Model             File                         Behaviour
================  ===========================  ==================================================
Memory            ``tests/tb_mem_ctrl.sv``     Takes fill and writeback requests, with random
controller                                     ``mc_req_ready``. Returns the 16 beats of a fill
                                               (32 at 4 banks) in a random order after a random
                                               latency, interleaved with other entries. Beat data
                                               is a fixed function of tensor, slice and beat.
                                               In every cycle with ``mc_fill_valid`` low,
                                               ``mc_fill_data`` carries random words.
                                               Answers a writeback on ``mc_done`` after a random
                                               latency. After a ``clk`` reset it keeps delivering
                                               what was in flight, then answers the flush. Beats
                                               and dones can be held, and beats and dones that no
                                               entry expects can be sent.
L2                ``tests/tb_kasese_tsc.sv``   65,536 beats written through ``l2w``, with random
                                               ``l2w_ready`` in some runs.
Cores             ``tests/tb_kasese_tsc.sv``   A request queue per core with tags taken from the
                                               free ones, and answer and fill readys that can be
                                               random, held low or always high.
AHB master        ``tests/tb_ahb_master.sv``   Pipelined AHB-Lite master. Idle cycles carry IDLE
                                               transfers or transfers to another slave.
================  ===========================  ==================================================

Checks in every run
-------------------

The scoreboard follows descriptors, consumes, layer ends, fills and writebacks
as the block sees them at its ports. It holds each tensor's record and each
slice's state, and it knows the L2 slice of every slice that a fill request, a
writeback request or a hit has named. The following are checked in every run:

* Every lookup is answered exactly once with its tag, within 4,000 cycles.
* A hit names an L2 slice in the slice's own bank and set, the same one for as
  long as the slice lives. No two live slices are answered with one L2 slice. A
  fetch slice hits only after its fill has completed, and the L2 model then holds
  its 16 beats at that L2 slice. A miss answers slice 0.
* A lookup whose answer the specification fixes must get it: a hit for a slice of
  a settled active tensor or a slice that is live in the model, a miss for a free
  tensor or a slice number beyond the tensor. A lookup taken after a fill request
  of its slice may not miss, and one taken after a writeback request may not be
  answered before the done.
* A fill request names a free entry and the slice's bank and set, for a fetch
  tensor that has issued and a slice that is not live. A writeback request is
  for a produce tensor under release, once per slice, at the slice's L2 slice.
* Each beat taken on ``mc_fill`` leaves on ``l2w`` and on the fill stream of each
  core in the consumer mask and in ``CTRL.CORES``, with the right address, fields
  and data, in order of arrival. No core gets a beat that it is not subscribed
  to.
* Every stream that the block drives holds valid and data until the transfer.
* In a ``clk`` reset the ready outputs are low at once, and every ``_valid`` and
  ``_ready`` output of the ``clk`` domain is 0 from the second edge in reset to
  the second edge after the release. Data outputs are not checked while their
  ``_valid`` is 0.
* After a ``clk`` reset, ``mc_flush_valid`` rises within 8 edges of the
  release, ``mc_fill_ready`` and
  ``mc_done_ready`` are high while it is high, and no request, beat or answer
  leaves before the flush handshake. ``mc_flush_valid`` falls on the handshake
  and stays low. ``desc_ready`` and the core request readys stay low for 128
  cycles and until the handshake.
* In an ``hclk`` reset, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` and ``ahb_irq``
  are 0 from 0.02 ns after ``hresetn`` falls and on every ``hclk`` edge until
  the release, also in the reset at power-up. Every ERROR response takes two
  cycles.
* No valid, ready or AHB control output is unknown once the reset has acted. This
  check only bites in a four-state simulator.
* A request is applied to the scoreboard on the edge that takes it, except that
  a request taken from a core whose layer end has been taken is held in the
  scoreboard and applied after the advance and the due descriptor's issue. Such
  a port may take one request before the layer advances, must not take a
  second, and must hold ``corek_req_ready`` low while it holds one. A port may
  take at most one lookup or consume in the three cycles after an advance that
  left a due descriptor at the queue head, unless that descriptor waits for a
  count overflow.
* The scoreboard advances the layer once the marked cores cover ``CTRL.CORES``,
  after a layer end or after a ``CTRL`` write, which it applies when the write
  is answered.
* The scoreboard expires records at the advance, and the sweep of the block up
  to 512 sweep steps later. Whenever the testbench waits for the block to go
  idle after an expiry, ``CNT_EXPIRY`` must reach the scoreboard's count within
  3,000 cycles before the scoreboard frees the expired tensors.
* Whenever the testbench waits for the block to go idle, ``STATUS`` must show the
  model's layer, no initializing, flushing, tracker entry or waiting slice, and
  empty queues. Every slice of an active fetch tensor must then have been filled,
  and every produce slice of a released tensor written back once.
* At the end of each run, and at checkpoints within it, every counter and
  ``IRQ_STATUS`` must equal the scoreboard's counts, and ``ahb_irq`` must follow
  the enabled bits.
* The stimulus keeps the compiler's rule of at most two live slices on a set.
  The scoreboard counts each tensor's slices on their places from its issue
  until it frees the tensor after the release, so a releasing tensor still
  counts. A descriptor that puts a third live slice on a set fails the run with
  ``set occupancy``, except in the stretches of ``set_conflict`` that declare
  it. ``CNT_SET_FULL`` must read 0 at a checkpoint unless a set was crowded
  since the last one.

The REVISION testbench
----------------------

``tests/tb_revision.sv`` tests the read-only register ``REVISION`` at
``0x044`` in a testbench of its own, since the locked testbench never reads it.
It drives the block through the same AHB-Lite master and memory controller
models, and checks that ``REVISION`` reads the metal revision in bits [3:0] and
0 above them, that 13 word writes answer OKAY and change nothing, that every
other transfer size and the unaligned offsets answer ERROR, that back-to-back
accesses each get their own answer, and that reads during and right after a
``clk`` or an ``hclk`` reset behave as :doc:`interface` says, with ``ID`` and
the neighbouring unmapped addresses unchanged. ``make bench-revision`` runs it
at the block's default revision 0, then with ``+expect_revision=1``, which must
fail on ``REVISION``. ``make bench-revision-trial`` builds the block with
``BENCH_METAL_REVISION`` = 1, the RTL of the trial metal revision, and must
pass. The sign-off command's mutant and coverage checks run the locked
testbench alone.

Internal checks
---------------

The builds of ``scripts/run_bench.sh`` add these checks to every run. They read
the tracker's counts, the crossbar's writes and the regional gates' enables and
clocks inside the RTL.

=================================  ============================================
Check                              When
=================================  ============================================
Free plus in-use tracker credits   On every falling ``clk`` edge outside the
equal 32, and the credits in use   internal reset. A miss reports
cover every fill and writeback     ``credit invariant``.
that the scoreboard holds open
A regional gate's clock pulses     In every functional cycle, against the enable
only while its enable is high      that the gate's latch passes in the low
                                   phase. A low phase that a falling ``rst_n``
                                   reaches is not judged.
Every regional gate closes once    Within 400 cycles of the end of the expiry
the block is idle                  sweep that each idle point of the scoreboard
                                   may find running (at most 512 cycles), then
                                   for 4 cycles, and over the whole idle window
                                   of ``workload``.
A push into the crossbar request   On every falling ``clk`` edge in the
queue of core k, and an answer     functional mode, for the edge that follows.
written into its answer queue,     The crossbar clocks this data on
finds ``core_enable[k]`` high      ``u_gate_core_k``. A miss reports
                                   ``core data write``.
=================================  ============================================

The idle gate check and the expiry sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle gate check first failed ``layers`` at the default seed, and at seeds 1
to 5 on ``u_gate_life_0`` or ``u_gate_life_3``::

   BENCH FAIL layers gate end: clock gate u_gate_life_3 still open 400 cycles after the block went idle

The design was right and the check's premise was wrong. Core 1's layer end just
before this idle point advances the layer, and the advance starts the expiry
sweep over the 512 lifetime rows. A trace of the intake's sweep state at the
default seed gave the following, in ``clk`` cycles from the idle point:

=====================================  ======
Event                                  Cycle
=====================================  ======
Sweep starts (layer 14)                -114
Idle point, sweep at step 114          0
Sweep ends, 512 steps and no stall     398
Check gives up, only bank 3 open       401
=====================================  ======

The release queue stayed empty, and every lifetime enable term that was high
came from a sweep step. The last step is for bank 3, and its L1, L2 and outcome
stages held ``u_gate_life_3`` open past the bound.

The check now waits for the end of the sweep (``u_intake.sweep_running`` low)
and counts its 400 cycles from there. With the release queue empty the sweep
takes a step every cycle, so a sweep that still runs 512 cycles after the idle
point fails the run with ``expiry sweep still running``. ``layers`` passes at
seeds 1 to 6. The test-only plusarg ``+stick_gate_reset`` forces the gates'
reset term high, the effect of mutant 14, and ``layers`` with it still fails,
first on ``layers sweep race: clock gate u_gate_dir_0 still open 400 cycles
after the block went idle and the sweep ended``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Run
     - What it does
     - Rows
   * - workload
     - 16 fetch tensors with a produce and a scratch tensor and lookups from
       every core, then reuse, descriptors entering as the layer advances,
       consumes, writebacks and lookups of everything under random
       back-pressure on every stream, then an idle window of 1,200 cycles.
       Prints ``fill_cycles_per_slice`` over 128 slices of saturated fill and
       the busy and idle windows for power. At 4 banks (``BENCH_BANKS=4``)
       every fill has 32 beats, the saturated window takes 32 cycles a slice,
       and each of the 12,288 L2 writes of its 384 fills is checked against
       the address of its beat.
     - R16
   * - lookup_rate
     - Four cores look up bank 0 back to back (hits and misses). Prints
       ``bank_lookups_per_cycle`` over 512 cycles. Then prefetch, produce and
       scratch allocation under the same load.
     - R12
   * - latency
     - One beat with every destination ready, then each other beat alone, then
       a slice with cores 1 and 3 out of ``CTRL.CORES``. Prints
       ``fill_latency_cycles`` and checks 4 at every destination.
     -
   * - reset_clk
     - Six ``clk`` resets (40, 1 and 4 cycles, after odd and even access
       counts) in mid-traffic with fills, a release with writebacks, lookups
       and an AHB write in progress, core 3 quiet in three of them. Requests on
       every stream in the first cycle after each reset, among them a
       descriptor for the tensor whose release was cut. Old beats and dones
       arrive during every flush and are dropped, no register write is
       replayed, and the old tensors are gone. Then a one-cycle reset of an
       idle block with valid slices in every bank.
     - R7, R8, R9, R10
   * - reset_hclk
     - Nine ``hresetn`` pulses of 1 to 4 cycles cutting a counter clear, a read
       or a ``CTRL`` write, with hit and fill traffic on ``clk``. An access in
       the first ``hclk`` cycle after each reset must return ``ID``. Each cut
       access takes effect at most once. ``scripts/run_bench.sh`` also runs it
       from an all-ones start, where ``ahb_hreadyout`` must read 1 from the
       fall of ``hresetn`` at power-up.
     - S6
   * - regs
     - Reset values, read-only and unlisted bits, ERROR for every bad size and
       address with no effect, back-to-back accesses, W1C, counter clear,
       ``ahb_irq``, descriptor, request, consume and controller errors, tracker
       entries, and the initializing and flushing bits.
     -
   * - set_conflict
     - Consecutive lookups of one set from six tensor pairs of every kind mix,
       a 512-slice tensor with a three-tensor layer, a slice waiting for a full
       set (``STATUS``, ``SET_FULL``, the queue behind it blocked), and 24
       races against the full answer, 16 of a writeback done and 8 of a
       release walk.
       The sections from the waiting slice on declare the crowded sets to the
       set occupancy check, and the earlier ones must keep two a set.
     - R1, R4, S4
   * - park
     - The completion of a fill moved from 10 cycles before to 7 after busy
       lookups from every core, in even and odd banks. In every bank, parked
       lookups that stay parked while another fill in the bank completes, and
       two busy slices on different sets completed one at a time.
       In every bank, way 0 of a set held busy while the fill of way 1
       completes across four lookups of way 0, swept over 16 cycles.
       Valid lookups passing busy ones in the same bank, twelve core lookups
       and a reuse on one busy slice, and answer stalls on core 0 while pairs
       of allocations share a set.
     - R2, R6, R12, S1
   * - credits
     - A lone 64-slice produce tensor and three scratch tensors ahead of fetch
       tensors, 40 reuses, and 64 writebacks beside new fills. Then each of
       the 32 tracker entries holds a busy slice in each bank in turn, with a
       lookup parked on every slice until the held fills complete.
     - R5
   * - quiet_core
     - Each core sends one lookup and goes quiet through its own fill, silent
       subscribers, slow cores, and a stalled core holding at most 64 beats.
     - R3
   * - layers
     - Sweep steps granted just before an advance: 1 to 8 cycles after an
       advance, core 0 consumes a record whose last use is the new layer and
       then ends that layer with the other cores. Each case must release the
       record with no ``CONSUME_ERROR`` and no ``EXPIRY`` (``ahb_irq`` with both
       enabled), 16 times from an idle sweep on rows 2 and 5 steps past the row
       where it stands, and 32 times back to back on tensors 2, 7, 8 and 13.
       Then the prefetch window, late descriptors and one queued 127 layers
       ahead, a second layer end from one core, ``CTRL.CORES`` with two cores, a
       ``CTRL.CORES`` write that leaves out the two cores still in the layer,
       which must advance it and let their lookups of tensor 50 hit, the expiry
       sweep with two records of one lifetime row and reuses that move the
       last-use layer earlier or later, a core that ends
       its layer and asks for a tensor of the next layer, two records of
       one row released by consumes in one cycle, the wrap from 255 to 0 with
       tensors across it, a count overflow of 200 + 100 references, four
       overflow holds of 250 + 10 that each core's consume in turn lets fit,
       a reuse of 255 that waits on overflow until its tensor is consumed
       to zero and released, and 130 layers of 5 to 25 idle cycles after which
       ``CNT_EXPIRY`` must count the 16 one-slice records of rows all over the
       sweep that expired at the first of them. Last, 130 layers in which every
       core sends a consume ahead of each layer end, so that the consumes take
       most lifetime cycles and the sweep falls behind, after which the
       counters must match the scoreboard's 16 expiries. A block whose advance
       does not wait for the sweep leaves a record of a late row active there.
     - R11, S2, S5, S7
   * - release
     - Consumes during the expansion of fetch and produce tensors, eight more
       at moving points of the expansion with the tracker full, a
       4,096-slice tensor that fills every way of L2, a consume and a
       descriptor during its release walk, lookups and a reuse during
       writebacks, consumes in the same and in consecutive cycles, reuse
       during expansion, and a last consume while the reuse's lookup waits on
       the fill, with a slot ahead of it in the bank freed, after which the
       released slice must miss.
     - S3

Figures
-------

The runs print these figures, which the sign-off reads as ``bench_NAME``:

==========================  ============  ===========  ===========================
Figure                      Run           Goal         Measured in ``signoff-06``
==========================  ============  ===========  ===========================
``fill_cycles_per_slice``   workload      at most 16   16.0
``bank_lookups_per_cycle``  lookup_rate   at least 1   1.0
``fill_latency_cycles``     latency       at most 5    4
``load_start_ns``,          workload                   290.7 and 1,998.8, the
``load_end_ns``                                        saturated fill of 128 slices
``idle_start_ns``,          workload                   6,429.8 and 7,430.6, the
``idle_end_ns``                                        1,200 idle cycles at the end
==========================  ============  ===========  ===========================

At 4 banks the workload prints ``fill_cycles_per_slice`` 32.0, which is one beat
a cycle for a slice of 32 beats. The sign-off does not read that build.

The sign-off coverage check of ``signoff-06`` found 100% of the RTL's lines
(1,468 of 1,468) and 99.8% of its branches (557 of 558) covered. The branch left
out is the ``else`` at ``rtl/tsc_intake.sv:375``, the same ``if
(grant_register)`` as in ``signoff-05``, moved by the queue entry gates.

Model counterexamples
---------------------

Each counterexample of the Murphi models in ``tests/cases/model_*.txt`` is
replayed at the ports as a directed case. The run prints ``case NAME`` where the
case starts, except ``reset_clk``, whose every round carries ``model_life_init``
and ``model_mc_flush``.

==========================  ============  ==================================================
Trace                       Run           Directed case
==========================  ============  ==================================================
model_compiler_rule         set_conflict  Four produce slices on place 1800, two at a time
model_count_hold            layers        200 + 100 references on one tensor
model_credit_return         credits       A lone produce tensor ahead of a fetch tensor
model_hold_row              park          Answer stalls while allocations to one set drain
model_layer_gate            layers        Core 1 ends the layer, then looks up and consumes
                                          a reuse that belongs to the next layer while the
                                          first life's release waits on a held fill beat.
                                          Core 1's port may take one of its requests and
                                          core 3's port one lookup, with ready then low.
                                          None may be answered or take effect before the
                                          advance and the beat, and the consume must then
                                          release the reuse with ``CNT_ERROR`` at 0
model_life_init             reset_clk     A record cut in its release, described again in the
                                          first cycle after the reset, freed by one consume
model_mc_flush              reset_clk     Old beats and dones in every flush
model_r12_grant             park          A release lookup among busy core lookups
model_r1_forward            park          Lookups from every core right behind an allocation
model_r2_park               park          The other way of the set released, taken again and
                                          released just before the busy lookups
model_release_cancel        release       Consumes during the expansion of their tensor
model_release_counter       set_conflict  Release walks and writeback dones against the full
                                          answer
==========================  ============  ==================================================

Review rows not covered
-----------------------

The runs cover the rows named in the table of runs. R5's credit invariant and
R16 at 4 banks are covered only by ``scripts/run_bench.sh``, since the sign-off
bench can neither read the tracker nor change ``DIR_BANKS``. The following are
not covered by the testbench:

* R7 and R8 with the SRAM models starting at X. The testbench runs in two-state
  Verilator. The four-state check (``make four-state``, :doc:`checks`) covers
  them with its own testbench, and the sign-off gate-level runs start from
  random state and random SRAM contents.
* R13, R14, R15 and R17 are physical checks.
* R3 on the netlist is left to the sign-off gate-level runs of ``quiet_core``.
* At 4 banks only the workload runs. The other runs place their tensors for 8
  banks.

Three rules of :doc:`interface` rest on the RTL alone, and no run drives them: a
``CTRL.CORES`` write between the beats of one fill, a counter's clearing write
in the cycle of an event, and an ``IRQ_STATUS`` write that clears a cause in the
cycle that the cause recurs. The scoreboard takes a fill's destinations from
``CTRL.CORES`` when the fill request is made, so it would not model the first.

The scoreboard applies a ``CTRL`` write when the write is answered, although the
block applies it a few ``clk`` cycles earlier, so a layer end or request that
arrives in between would be modelled late; no run sends one there. The
scoreboard does not model the advance's wait for the expiry sweep. It tolerates
the later advance, and only the case of 130 layers whose consumes take the
sweep's cycles in ``layers`` needs the wait to pass.

Bad cases
---------

Each check that the testbench adds has a test-only input that must make it
fail. ``scripts/run_bench.sh --cases`` runs them and requires that the first
``BENCH FAIL`` line is the check's own.

================  =====================  =========================================================
Run               Input                  First report
================  =====================  =========================================================
workload          ``+crowd_sets``        ``set occupancy: tensor 6 puts 12 slices on sets that
                                         hold two live slices, first at place 16 (bank 0 set 2)``
credits           ``+break_credit``      ``credit invariant: 6 free + 25 in use tracker
                                         credits``, after the free count is forced one low
workload          ``+drop_core_enable``  ``core data write: crossbar request push of core 1
                                         with u_gate_core_1's enable low``, after
                                         ``core_enable[1]`` is forced low over one push
layers            ``+stick_gate_reset``  ``layers sweep race: clock gate u_gate_dir_0 still open
                                         400 cycles after the block went idle and the sweep
                                         ended``,
                                         with the gates' reset term forced high
================  =====================  =========================================================

The 4-bank workload was run once on a copy of the RTL whose L2 write address
keeps only 4 beat bits at 4 banks, the failing case of R16. It failed on the
first write of the upper half of a slice, ``L2 write 0x0108, expected beat 24
of 8.0 at 0x0118``. The gate checks were run on hand-made copies of mutants 8
and 14 (below), and failed in every run.

Mutants that the ports cannot show
----------------------------------

The sign-off mutant check (``--only mutants -j 4``, 5 to 7 minutes) had left six
survivors. Four of them were then caught by new cases, and two are still left:

======  ===============================================  ==========================================
Mutant  Change                                           Now
======  ===============================================  ==========================================
8       ``u_gate_dir_5`` test pin stuck at 1             Survives at the ports, see below
14      ``u_reset_sync_gate.stage[1]`` stuck at 0        Survives at the ports, see below
25      Core 3's consume compared with the queue head    Caught by ``layers``, the overflow hold
        with tensor bit 3 inverted                       released by core 3's consume
29      Bank 5's completion bypass also clears way 0     Caught by ``park``, way 1 completing
                                                         across lookups of busy way 0
95      A release walk starts while the expansion of     Caught by ``release``, the last consume
        its tensor still has a lookup out                while the reuse's lookup is parked
97      Bank 1 clears tracker entry 4's busy flag in     Caught by ``credits``, every entry busy in
        every cycle                                      every bank
======  ===============================================  ==========================================

In ``signoff-05`` the check caught 28 of 30 mutants over all modules (93.3%, 26
before) and 20 of 20 in control logic (100%, 18 before). In ``signoff-06``, on
the RTL with the fine clock gates, it caught 29 of 30 (96.7%) and 20 of 20 in
control logic. The changed RTL changed the draw: mutant 8 is now a change in the
AHB bridge, which ``+test=latency`` catches, and mutant 14 is the same
synchronizer stage as before.

In the draw of ``signoff-05``, mutants 8 and 14 only open clock gates. With its test pin at 1, ``u_gate_dir_5``
passes every edge. With the second synchronizer stage at 0, the gates' reset term
stays asserted, so every regional gate stays open. The gated flops then see
edges that they would otherwise have missed, but each enable already covers all
that its region loads or holds, so no output changes, and only power shows the
difference. The internal gate checks of ``scripts/run_bench.sh`` catch both: on
copies of the RTL with each mutant put in by hand, every run failed, mutant 8 on
``clock gate u_gate_dir_5 pulsed with its enable low`` and mutant 14 on a gate
still open 400 cycles after the block went idle. The sign-off check builds the
bench without those checks, so it counts both as survivors.

Readings of the specification
-----------------------------

Where :doc:`interface` leaves room, the testbench takes the following reading:

* Ready outputs fall at once when ``rst_n`` falls. Valid outputs are checked
  from the second edge in reset, because the first edge is the one that clears
  registers with a synchronous reset.
* An AHB access in progress when ``rst_n`` falls may be answered OKAY only if it
  completes within three ``hclk`` periods of the fall, before the bridge can have
  seen the reset.
* Beats and dones dropped during the flush are not errors and do not count in
  ``CNT_ERROR``.
* The fill latency is counted from the edge that takes the beat on ``mc_fill`` to
  the first edge at which the beat is valid at the output.
* A sweep step compares the records of its row with the layer in which it was
  granted, so a consume that a core sends before its own layer end finds its
  record active even when the advance comes before the step's compare.
* "At most 64 beats are held" counts every beat taken while a subscribed core
  takes none.
* The testbench parks at most three lookups in a bank when it checks that
  later lookups pass, and more only when it checks that every lookup is
  answered in the end.
* Where the number of set-full retries depends on when the block retries, the
  testbench accepts a range of ``CNT_SET_FULL``.
