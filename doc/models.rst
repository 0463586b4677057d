Models
======

The slice protocol and the directory bank pipeline are model checked with
Rumur, an explicit-state checker for the Murphi language. A Python reference
model gives the function of the whole block at the level of transactions. All
three are in ``model/``. The Murphi models hold their fixes as switches, so that
you can see what each fix is there for.

Running the models
------------------

You need Rumur and a C compiler (``apt-get install -y rumur``). From the
repository root:

.. code-block:: sh

   make model                        # the four model runs and the reference self-test
   make -C model model-faults        # every fix switched off, each run must fail
   make -C model model-cases         # the fault runs, trimmed into tests/cases
   python3 model/tsc_ref.py --selftest

``make model`` runs ``make -C model``. The generated verifiers, their C code
and their logs go to ``build/model`` (``BUILD`` moves them). Each verifier is
compiled with ``cc -O2 -mcx16`` and runs on 8 threads (``THREADS``). A run
fails when a check fails, when Rumur or the compiler is missing, and when it
takes longer than 300 s (``TIME_LIMIT``). ``model/run_model.sh`` sets the
constants of a run, such as a switch or a size, in a copy of the model in the
build folder. The models are not run in CI.

The figures below are from ``make model`` and ``make -C model model-faults`` on
the 15-core machine with 8 threads, while other jobs shared it, so the times
can vary by a factor of two.

=========================  ==============================================  ==========  ======
Run                        Size                                            States      Time
=========================  ==============================================  ==========  ======
slice_protocol             2 tensors of 2 slices, 1 set of 2 ways,         7,531,498   72 s
                           2 cores, 2 tracker entries, 4 layers,
                           one ``clk`` reset anywhere
slice_protocol_liveness    as above without the reset, one core a layer    1,050,542   154 s
bank_pipeline              2 sets of 2 ways, 3 tags, 5 sources,            2,235,061   143 s
                           4 park slots, 2 fills in flight
bank_pipeline_liveness     3 sources, 2 park slots                         168,929     23 s
=========================  ==============================================  ==========  ======

All four pass. A later ``make model THREADS=4`` on the same models found the
same state counts in 137, 158, 111 and 20 s, and the reference model's
self-test and its seven injected faults behaved as below.

Slice protocol model
--------------------

``model/slice_protocol.m`` holds the intake (descriptor issue with the prefetch
window, the expander, the waiting slice and its release counter, the release
queue and walk, the tracker credits), the lifetime records, one directory bank
with one set of two ways and 4 park slots, the tracker, the fill path, the
memory controller and two cores. Every transfer between them is a message, and
a message that the receiving state does not expect fails an assertion. The
answers from the bank to the intake keep their order. Credit returns from the
tracker arrive in any order with respect to them. A fill is one message from
the controller, standing for all beats of the slice.

The compiler's program is one of two, over layers 0 to 3 with a prefetch
distance of 1: A A - B, and A - A -. Tensors A and B have two slices each, both
on the one set, so each tensor fills the set. Every used layer has one core or
both as consumers, and each tensor is fetch or produce, in every combination.
A core looks up each slice of its layer's tensor until it hits, consumes the
tensor and ends the layer. A ``clk`` reset may come in any state. It clears
the block and restarts the program, while the memory controller keeps
delivering what it was asked for before the reset.

=================================================================  ===============
Check                                                              How
=================================================================  ===============
No two live directory entries hold one tag                         invariant
A filling or valid slice belongs to a tensor that is not free      invariant
A core's hit stays valid, with its tag, until that core consumes   invariant
A valid slice holds the data of its own tag, and a hit is given    invariant,
only after the fill has completed                                  assertion
Every tracker entry is in exactly one place: free, with a lookup   invariant
or answer, in the tracker or on its way back
An active record's count equals the references outstanding         invariant
No fill of a slice is requested while its writeback is             assertion
outstanding
No state is left in which only core retries can fire               deadlock check
From every state the program can finish with every tensor free     liveness
=================================================================  ===============

The model leaves out scratch tensors, which behave as produce tensors without
the writeback, more than one bank or set, the layer wrap and the expiry sweep,
``CTRL.CORES``, descriptor errors, a second reset and the registers. A lookup
is handled in one step, because the bank model covers the pipeline timing.

Rumur proves liveness after the search, mostly on one thread. At full size that
proof had not finished after 10 minutes, so the full run checks for deadlock
instead. The deadlock check finds every state in which nothing but core retries
can happen, but not a loop through other states. The liveness run therefore
leaves out the reset and the layers that both cores consume, and still takes
about two minutes.

Bank pipeline model
-------------------

``model/bank_pipeline.m`` follows one directory bank cycle by cycle through D1,
D2 and D3. It holds the SRAM rows of two sets with both ways' tags and no write
mask, the SRAM output, which keeps the last read, the valid, busy and entry
flops, the one-entry write buffer, the D2 hold register and 4 park slots. In
each cycle the model chooses whether a lookup is granted (an allocation, a core
lookup or a release of one of three tags, two on set 0 and one on set 1),
whether a fill in flight completes, and whether the source takes D3's answer.
At most 5 lookups are in the bank, one for each source.

The stalls and bypasses are the ones in :doc:`specification`: the completion
bypass in D2, forwarding of the row and the way state from D3 and the write
buffer on a set match, the park decision at the end of D2, re-entry of parked
lookups ahead of new grants, the grant rule, the answer stall that holds D3, D2
and D1, and the cycle that D3 waits while the write buffer is full. The SRAM is
read only when D1 advances, and the write buffer drains in a cycle without a
read.

The model keeps a valid and a busy flop for each way, as the plan had them. The
RTL keeps the live bit in the SRAM tag and the busy state in a table by tracker
entry (:doc:`specification`), so the model checks the pipeline's forwarding and
park rules, not that storage.

=================================================================  ===============
Check                                                              How
=================================================================  ===============
No two live ways of a set hold one tag, and no allocation takes a  invariant,
live way                                                           assertion
Each live way's tag in the SRAM row, or in the write buffer ahead  invariant
of it, matches the flops
Hit, miss and full answers agree with the live tags                assertion
A parked lookup waits on a fill that is still in flight            invariant
Park slots never overflow                                          assertion
Once grants stop, every lookup is answered and every park slot     liveness
empties
=================================================================  ===============

The model leaves out writebacks, whose busy state parks lookups as a fill does,
produce allocations, which are valid at once, and the other banks, whose
competition for an answer port is the choice of whether D3's answer is taken.
The liveness run has 3 sources and 2 park slots for the same reason as above.

Reference model
---------------

``model/tsc_ref.py`` (standard library only) follows :doc:`interface`: the
descriptor format and its errors, the prefetch window with the late rule, the
lifetime records with reuse and the count overflow hold, the placement, the
directory with waiting slices and lookups that wait on busy entries, tracker
credits, release walks with writebacks, core lookups, consumes and layer ends,
the expiry sweep and the ``clk`` reset with its flush. Each input is handled at
once, and the intake then runs until it can do nothing more. The memory
controller is the caller, which completes fills and writebacks.

``--selftest`` runs these checks, and ``--inject NAME`` runs them on a model
with one fault. The self-test exits 1 when any check fails. ``make -C model
reference`` (part of ``make model``) requires every fault to make it fail.

===============================  ===========================================  ====================
Check                            What it does                                 Fails with
===============================  ===========================================  ====================
serial compare table             All 65,536 layer pairs against the rule      ``wrong-serial``
                                 stated as 1 to 127 steps ahead
prefetch window table            All layer pairs at distances 0 to 15         ``wrong-window``
                                 against the rule, late included
set occupancy                    Every tensor ID with 4,096 slices (2,048 at  ``hash-placement``
                                 4 banks) puts at most two on a set
fetch and produce tensors        Fills, fill mask, hit index, consumes,       ``credit-leak``,
                                 writebacks, every credit back                ``hash-placement``
count overflow hold              200 + 100 holds until 45 consumes            ``no-overflow-hold``
late descriptor and window       First use 5 at layer 10 issues at once, 3    ``wrong-window``
                                 ahead waits at distance 2
lifetime across the layer wrap   Last use 3 from layer 250 expires at 4       ``wrong-serial``
release during expansion         40-slice tensor consumed while waiting for   ``no-release-cancel``
                                 credits leaves nothing live
set full and retry               Third slice on a set waits and retries       ``no-retry``,
                                 after the release                            ``hash-placement``,
                                                                              ``credit-leak``
===============================  ===========================================  ====================

The model also names every set that holds more than two slices of active or
releasing tensors, the compiler's rule. The fetch and produce check requires
that no set is named, and the set full check that only the shared set is. The
testbench's scoreboard makes the same count in every run.

Counterexamples
---------------

Each fix was switched off once, and each run gave a counterexample. The trimmed
traces are in ``tests/cases/model_*.txt``: the switch, the failed check, and
each step with the values that it changed. The testbench can replay them as
directed cases.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Switch and case
     - What the model found
     - What the specification decides
   * - ``FIX_RELEASE_CANCEL``, ``model_release_cancel.txt``
     - Tensor A is reused. Its consumes bring the count to zero while the
       expander still has the reuse's last slice to look up. The walk frees
       both slices, and the late lookup allocates a slice for a free tensor,
       which nothing frees again.
     - The expander drops the rest of a tensor that enters release, and the
       walk starts once the expander's lookups of that tensor are answered.
   * - ``FIX_RELEASE_COUNTER``, ``model_release_counter.txt``
     - A set-full answer reaches the intake after the writeback completion
       that freed a way. The slice waits for a release that never comes
       (deadlock).
     - A release counter per bank, counting writeback completions, is sampled
       when the lookup is issued, and a changed counter makes the slice retry
       at once. The counter must not wrap while a lookup is out. A 2-bit
       counter wrapped after four releases during one lookup (a liveness
       counterexample), so the model uses 3 bits. The RTL uses 8.
   * - ``FIX_COUNT_HOLD``, ``model_count_hold.txt``
     - Two references plus two wrap the model's 2-bit count to 0, and the
       record no longer matches the references outstanding.
     - The descriptor waits at the head until the sum fits, with
       ``COUNT_OVERFLOW``.
   * - ``FIX_MC_FLUSH``, ``model_mc_flush.txt``
     - A fill is requested, a ``clk`` reset clears the tracker, and the
       controller then delivers the fill's beats for an entry that the tracker
       does not expect.
     - The block raises ``mc_flush_valid`` and drops beats and dones until
       ``mc_flush_ready``.
   * - ``FIX_LIFE_INIT``, ``model_life_init.txt``
     - Lifetime records keep their state through a ``clk`` reset, so the
       counts no longer match the restarted program.
     - Every record is written free after each ``clk`` reset.
   * - ``FIX_LAYER_GATE``, ``model_layer_gate.txt``
     - A core with no work in layer 0 ends it and consumes A for layer 1
       before the layer-1 descriptor has issued. The consume meets a record
       that is releasing and is lost. In other traces such a core hits a slice
       whose release is under way.
     - A core's requests after its layer end are held in its port until the
       advance, and lookups and consumes are held after an advance while the
       queue head is due (:doc:`interface`, Consumes and layers). The model
       holds them at the core port in the same way.
   * - ``FIX_CREDIT_RETURN``, ``model_credit_return.txt``
     - A produce lookup takes a tracker credit and keeps it, so the credits no
       longer add up to the total.
     - Produce and scratch lookups reserve no credit, and every outcome that
       starts nothing returns it.
   * - ``BREAK_COMPILER_RULE``, ``model_compiler_rule.txt``
     - With program A B A, A's second descriptor issues while B is live. Each
       tensor holds one way and waits for the other (deadlock).
     - The compiler rule counts a tensor as live from its first use minus the
       prefetch distance. With the rule kept, a waiting slice cannot deadlock.
   * - ``FIX_R1_FORWARD``, ``model_r1_forward.txt``
     - A release of a slice two cycles behind its allocation reads the SRAM
       before the write buffer has written the row, and misses a slice that is
       present.
     - D2 forwards the merged row and the way state from D3 and from the write
       buffer on a set match.
   * - ``FIX_R2_PARK_IN_D2``, ``model_r2_park.txt``
     - The park slot is written at the end of D3, after the completion has
       passed, and the lookup waits for ever.
     - The slot is written at the end of D2, D2 takes the completion bypass, and
       every slot compares the completion bus each cycle.
   * - ``FIX_R12_GRANT``, ``model_r12_grant.txt``
     - Lookups of one busy entry are granted while any slot is free, and the
       fifth overflows the 4 slots.
     - A bank grants only while its free park slots outnumber the lookups in
       D1 and D2.
   * - ``FIX_HOLD_ROW``, ``model_hold_row.txt``
     - An answer stall holds D2 while the write buffer drains. D2 then reads
       the stale SRAM output and a second allocation of one tag takes the
       other way, or a lookup misses a slice that is present.
     - D2 captures its resolved row in a hold register in the first held
       cycle and keeps applying completions to valid and busy.

Two more runs show that the liveness checks can fail: the slice protocol
liveness run without ``FIX_RELEASE_COUNTER``, and the bank pipeline liveness run
with 2 sources, without ``FIX_R2_PARK_IN_D2`` and without the park invariant.

Assumptions
-----------

The models assume the following:

* A lookup of a slice whose writeback is under way waits, and misses once the
  writeback is done. A fill of that slice is therefore never requested before
  its writeback completes.
* A release walk ends when its lookups have been answered, so writebacks may
  still be in flight when the record becomes free.
* A waiting slice holds back the rest of its tensor and every later
  descriptor, but not the release queue.
* A ``clk`` reset drops every request in flight, and no answer is given for
  it. The models restart the cores with the block.
* The SRAM output keeps the last read through idle and write cycles, D1 does
  not read while the bank is stalled, and the write buffer drains only in a
  cycle without a read.
