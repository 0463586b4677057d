Specification
=============

Kasese-TSC manages the 2 MB shared L2 of a four-core NPU as 4,096 slices of 512
bytes. The compiler sends it one descriptor for each tensor, with the tensor's
ID, the cores that consume it, a reference count and the layers of its first and
last use. The block looks each slice of the tensor up in a banked directory,
fetches the missing slices from the memory controller a set number of layers
ahead of their use, and writes each fill beat to L2 and to the cores that
subscribe to the tensor. It counts the consumes of each tensor and frees the
tensor's slices when the count reaches zero, with a writeback request for each
slice that the cores have written.

The block is one flat level, ``kasese_tsc``, in ASAP7 at 1.2 GHz, with 16 SRAMs
and about 85,000 cells. Because the sign-off flow handles about 110,000 cells in
one level on this kit, no partition is hardened. A hierarchy would also split
the IR-drop limit and the skew budget across a boundary for no gain in run time.

The ports, the registers and what each request sees at the ports are given in
:doc:`interface`. A figure on this page that was measured names the record of
its run in ``runs/``. The SRAM views are typical only, so every figure that
rests on them, timing through an SRAM or SRAM power, is an estimate.

Size and throughput
-------------------

The sizing parameter ``DIR_BANKS`` sets the number of directory banks. It is 8,
and 4 is accepted. Only these two values keep the slice size a power of two
(512 B at 8 banks and 1 KB at 4). The ports keep their 8-bank widths at both
values.

The first synthesis at 8 banks gave 86,209 cells, well below the 105,000 at
which the bank logic would have been redesigned before the parameter was
lowered, so the block stays at 8 banks. Synthesis gave these counts:

==================================  ==========  ==========================
Netlist                             Cells       Record
==================================  ==========  ==========================
8 banks, first synthesis            86,209      ``runs/synthesis.rst``
8 banks                             85,295      ``runs/synthesis.rst``
4 banks, same RTL                   63,252      ``runs/synthesis.rst``
8 banks, first sign-off run         85,030      ``runs/signoff_01.rst``
8 banks, releases 1.0 and 1.1       84,894      ``runs/signoff_05.rst``
8 banks, release 1.2                82,860      ``runs/signoff_06.rst``
==================================  ==========  ==========================

At 4 banks the lookup rate halves and about a quarter of the cells go, not the
third that was expected, because the lifetime banks, the fill path and the core
ports keep their size.

The block sustains one 256-bit fill beat per cycle, which fills a 512-byte slice
in 16 cycles, and one lookup per bank per cycle. The beat rate matches the
memory. ``clk`` is the command clock of the LPDDR5X interface at 9,600 MT/s, and
two x16 channels deliver 2 x 16 x 9.6 Gbit/s = 38.4 GB/s, which is 32 bytes, or
one beat, per 833 ps cycle.

Units and memories
------------------

=====================  =========  ===============================  ====================================================
Unit (module)          Instances  Memories                         Contents
=====================  =========  ===============================  ====================================================
``tsc_dir_bank``       8          1 x ``fakeram_256x64``           256 sets of 2 ways, one 32-bit tag per way with its
                                  (single port)                    live bit, a busy table of 32 tracker entries, 4
                                                                   park slots, write buffer, two-entry answer queue
``tsc_dir_xbar``       1                                           5 sources (intake, cores 0 to 3) to ``DIR_BANKS``
                                                                   banks and the answers back, two-entry queues
``tsc_life_bank``      4          1 x ``fakeregfile_128x64``       256 lifetime records of 32 bits, two per row,
                                  (two port, bit mask)             with count, add and expiry check
``tsc_intake``         1                                           Descriptor queue, prefetch window, slice expander,
                                                                   release queue, expiry sweep, tracker credits
``tsc_tracker``        1                                           32 entries for fills and writebacks in flight,
                                                                   memory-controller requests, completion bus
``tsc_fill``           1          4 x ``fakeregfile_64x64``        Fill buffer of 64 beats of 256 bits, L2 write
                                  (two port)                       stage, slot credits, core multicast
``tsc_core_port``      4                                           Request queue and layer hold, request decode,
                                                                   answer stage, fill output stage
``tsc_ahb_bridge``     1                                           AHB-Lite slave on ``hclk`` and the handshake into
                                                                   the ``clk`` domain
``tsc_csr``            1                                           Control, status, interrupt and counter registers
                                                                   on ``clk``
=====================  =========  ===============================  ====================================================

The kit cells and macros that the RTL names sit behind wrappers:
``tsc_sram_256x64``, ``tsc_sram_tp128x64``, ``tsc_sram_tp64x64``,
``tsc_clock_gate`` (ICG cells), ``tsc_clock_mux``, ``tsc_sync`` (two flops) and
``tsc_reset_sync``. The project writes behavioural models of the three SRAMs,
with the pins of their LEF views, because the kit's register-file models have
other ports and its ``fakeram`` model ORs the written data and drives X after an
idle cycle.

Data formats
------------

Descriptor
~~~~~~~~~~

A descriptor has 128 bits. It carries the tensor ID (10 bits), the consumer mask
(4), the reference count (8), the first-use and last-use layers (8 each), the
slice count (13 bits, 1 to 4,096) and the kind (2). The bit positions and the
handling of malformed descriptors are given in :doc:`interface`.

A fetch tensor is read from DRAM and stays clean. A produce tensor is written by
the cores. Its slices are allocated dirty and are written back when it is freed.
A scratch tensor is allocated clean and is dropped when it is freed.

Directory entry
~~~~~~~~~~~~~~~

Each way of a set holds one 32-bit tag in the bank's SRAM, and the tag carries
the way's live bit in what was a spare bit. A way holds a slice while its live
bit is set.

==============  =====  ==================================================
Field           Bits   Meaning
==============  =====  ==================================================
tensor          10     Tensor ID
slice           12     Slice number within the tensor
kind            2      Fetch, produce or scratch
consumers       4      Consumer-core mask for the fill multicast
live            1      The way holds this slice
spare           3      Written 0
==============  =====  ==================================================

A way is busy while a fill or a writeback of its slice is in flight. Every busy
way belongs to one of the tracker's 32 entries, so each bank keeps its busy
state as a table indexed by tracker entry, with the set, the way and a busy flag
in each of its 32 places. The table is set when D3 allocates a fetch slice or
releases a produce slice, and cleared by the entry's completion. Valid and busy
flops for all 512 ways of a bank would have taken the design to about 127,000
cells, while the bank as built came to about 4,500 cells.

An entry's L2 slice index is its position {bank, set, way}, 12 bits at 8 banks
and 11 at 4. The block stores no L2 address, and no DRAM address either, because
the memory controller maps a tensor ID and slice number to DRAM.

Slice placement
~~~~~~~~~~~~~~~

Slice s of tensor T is placed at

   p = (s + 2 x T) mod 2,048   (mod 1,024 at 4 banks)

The bank is the low 3 bits of p (2 at 4 banks) and the set is the 8 bits above
them. Slice 0 of tensor 5, for example, has p = 10 and goes to bank 2, set 1.
Consecutive slices of a tensor go to consecutive banks, which spreads the
lookups of a long tensor over all banks. Because p takes 2,048 values and a
tensor has at most 4,096 slices, one tensor puts at most two slices on one set.

Two tensors meet on a set when their slice numbers differ by twice the
difference of their IDs, modulo 2,048. The compiler chooses the tensor IDs, and
it must keep at most two live slices on any set. A tensor counts as live from
its first-use layer less ``CTRL.DISTANCE`` until it is released. The slice
protocol model showed that with this rule kept a waiting slice cannot deadlock.
A slice that still finds its set full waits, is counted and raises the
``SET_FULL`` interrupt.

Lifetime record
~~~~~~~~~~~~~~~

Each tensor ID has one 32-bit record. The record of tensor T is in lifetime bank
T[1:0], row T[9:3], and half T[2] of the 64-bit row. The SRAM's bit mask selects
the half, and a record write leaves its neighbour untouched.

==============  =====  ======================================================
Field           Bits   Meaning
==============  =====  ======================================================
state           2      Free, active or releasing
kind            2      Fetch, produce or scratch
count           8      Outstanding references, 0 to 255
last            8      Last-use layer
slices          12     Slice count minus one
==============  =====  ======================================================

Core request and answer
~~~~~~~~~~~~~~~~~~~~~~~

A core request has 32 bits: an opcode (2 bits, lookup, consume or layer end), a
tensor ID (10), a slice number (12) and a core tag (8). A lookup is answered
with its tag, hit or miss, and the L2 slice index. The answers to one core may
come out of order.

Beat numbers
~~~~~~~~~~~~

Because a slice has 16 beats at 8 banks and 32 at 4 banks, beat numbers are 5
bits wide at the ports, in the fill buffer and in the counters. At 4 banks the
64-beat fill buffer holds two slices.

Layer numbers
~~~~~~~~~~~~~

Layers are 8-bit serial numbers, compared modulo 256 so that the counter can
wrap. A record is behind the current layer when (current - last) mod 256 is 1 to
127. For a descriptor, d = (first - current) mod 256 decides what happens at the
queue head:

==========================  ==============================================
d                           The head
==========================  ==============================================
0 to ``CTRL.DISTANCE``      Is inside the prefetch window and issues
above the distance, to 127  Waits for a later layer
128 to 255                  Is late and issues at once
==========================  ==============================================

Without the third row a descriptor that reached the head one layer late (d =
255) would be outside the window for 255 layers and would block all prefetch.
The compiler must therefore queue each descriptor fewer than 128 layers before
its first use, and a tensor's lifetime plus the distance must span fewer than
128 layers.

Operation
---------

Prefetch
~~~~~~~~

The intake keeps descriptors in order and issues the queue head when its layer
test above allows it. Issue starts with a lifetime operation on the tensor's
record:

* A free record is set active with the descriptor's count, last-use layer, kind
  and slice count.
* An active record is a reuse. The count grows by the descriptor's count and the
  last-use layer becomes the later of the two. A tensor may have at most 255
  outstanding references. If the sum would exceed 255, the carry is detected,
  the record is left unchanged, ``COUNT_OVERFLOW`` is raised and the descriptor
  stays at the head until the sum fits. Without this check 200 + 100 would store
  44 and free the tensor early.
* A releasing record holds the descriptor at the head until the release ends.

The expander then issues one lookup per slice. A hit reuses the slice. A miss
allocates a free way and writes its tag with the live bit set. A fetch slice
also takes a tracker entry, under which its way is busy until the fill
completes. Produce and scratch slices hit at once. If both ways are taken, the
slice waits in the intake and retries after the next release in its bank. A
waiting slice blocks its tensor and the rest of the queue, but not the release
queue.

A set-full answer can cross with a release of a way in the same bank. The intake
therefore keeps an 8-bit release counter for each bank, which counts the ways
freed in that bank, writeback completions included. A prefetch lookup carries
the counter's value at issue in its tag field, which it does not otherwise use.
If the counter has changed when the set-full answer arrives, the slice retries
at once instead of waiting for a release that may never come. At most 32
writebacks and the few releases already in the bank pipelines can complete while
one lookup is in flight, so the counter cannot wrap in that time. The intake
counts a completion from the bus one cycle before the banks see it, and every
lookup reaches its bank at least two cycles after it samples the counter, so no
lookup samples a release that its bank has not yet seen.

Releases
~~~~~~~~

The expander always serves the release queue ahead of prefetch. A waiting
prefetch slice does not hold its crossbar port, because space comes back only
through releases. A release looks up each slice of the tensor and writes the
way's row back with the live bit clear. Fetch and scratch slices are then free
at once. A produce slice gets a writeback request, and its way stays busy under
the writeback's tracker entry until the completion. A lookup of that slice waits
meanwhile and misses once the writeback is done, so a fill of the slice is never
requested before its writeback completes. A slice that is still busy with its
fill is released once the fill completes. The walk ends by setting the record
free when its lookups have been answered, so writebacks may still be in flight
when the record becomes free.

A release can overtake the expansion of the same tensor, for example when the
expander waits for a tracker credit while the last consume arrives. The walk
would then free all slices, and the expander would afterwards allocate slices
for a free record that nothing frees again. When the tensor under expansion
enters the release queue, the expander therefore cancels its remaining and
waiting slices, and the walk starts once the lookups that the expander has
already issued for that tensor have been answered.

Tracker credits
~~~~~~~~~~~~~~~

The tracker has 32 entries. The intake reserves an entry before each fetch
lookup and before each release lookup of a produce tensor, and the entry index
travels with the lookup. The tracker therefore needs no arbitration between
banks. The intake gets the credit back for each outcome that starts neither a
fill nor a writeback: a hit, a busy hit, a release miss and a release that needs
no writeback. Produce and scratch lookups reserve nothing, because they allocate
without a fill.

Credits and counts come from registered state. The tracker offers the lowest
free entry from a register, and an entry that is returned or completes is
offered one cycle after it becomes free. The count of free credits and the
count of entries in use step one cycle after a take, from a registered copy of
the take, so ``STATUS`` shows a take one cycle late. Free credits plus entries
in use equal 32 in every cycle, and the testbench asserts it.

Fill
~~~~

A fill beat from the memory controller carries its tracker entry and beat
number. It moves through four registers:

#. Edge n, the edge that accepts the beat, registers it at the port.
#. Edge n + 1 writes it into the fill buffer.
#. Edge n + 2 reads it from the buffer.
#. Edge n + 3 registers it in the output stage of L2 write and of each
   subscribed core.

A beat presented in the cycle before edge n is therefore at the output pins in
the fourth cycle after it, so the fill latency is 4 cycles, one inside the limit
of five. The longest leg is the buffer read to the far L2 write pins, 200 to
230 um away. A staging register on that leg would use the fifth cycle and leave
no margin, so the leg is timed as one cycle (see the budgets below).

The input register's valid, entry and beat fields and ``mc_fill_ready`` are on
the ungated ``clk``. Its 256-bit data field is on the fill region's gated clock,
which the tracker holds open while any entry is filling. Every beat that can be
stored thus finds the gate open, and a beat for an entry that expects none is
dropped anyway. The data field has no load enable and takes the data pins on
every edge that the gate passes, because it is read only in the cycle after an
accept. An enable would put the valid's fanout of 256 in front of the data
flops, and that path missed setup once the hold repair had padded the flops'
inputs.

Each destination, L2 and every core, has three slots: its output register and
two spare slots behind it. The fill path counts the free slots of each
destination in a register. A read takes one slot of L2 and of every core in the
beat's mask, and a destination gives one back with a registered one-cycle pulse
when its pins take a beat. The buffer reads its head beat only when every
destination of the beat has a free slot or a pulse coming back. No ready input
reaches this decision, and each ready pin moves only its own output stage. A
slot taken by a read on edge r is back for a read on edge r + 3, after the
output register, the transfer at the pins and the returned pulse. Three slots
therefore sustain one beat a cycle, where one would allow a beat every third
cycle.

A beat counts as gone when every destination has taken it at its pins, and the
departure of the last beat of a slice completes the tracker entry. The
completion thus never runs ahead of the L2 write. Beats leave in arrival order,
each once to every destination. The buffer holds 64 beats. When a destination
stalls, ``mc_fill_ready`` falls after 64 beats.

The tracker sends memory-controller requests from a register, lowest pending
entry first. The register loads only while it is empty, so requests go out at
most one every two cycles, against one needed every 16 cycles at the full beat
rate.

Completion bus and park slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker drives at most one completion per cycle onto a bus that reaches all
banks and the intake. A completion carries the write flag and the L2 slice
index {bank, set, way}. A finished entry waits one cycle in a register before
the completion select, which takes the lowest finished entry, so the departure
of a beat from the fill path does not reach the select in the same cycle. A
completion clears the busy state of its way. After a fill the way is live and
hits, and after a writeback the way, whose live bit the release has cleared, is
free.

Each bank registers the completion, with its own bank decoded, before any use,
because the bus crosses the die from the tracker. The D1 search, the D2 bypass,
the park slots and the busy table all use this one registered copy, so the
banks see a completion one cycle after the intake does.

A lookup that finds its way busy is written into one of its bank's 4 park slots
at the end of D2. D2 and every park slot compare the registered completion in
each cycle. A lookup therefore cannot park after its completion has gone by. A
woken lookup re-enters D1 ahead of new grants. A bank grants a new lookup only
while its free park slots outnumber the lookups in D1 and D2 and no slot is
woken, which keeps a fifth busy lookup out of full slots. The grant uses flags
that are registered with the slots.

D2 writes its answer into a two-entry queue per bank, which the crossbar pops.
D2 stalls while the queue is full, so the stall is known from registers. Each
source takes at most one answer per cycle.

Consume
~~~~~~~

A consume goes to lifetime bank T[1:0]. L1 reads the row. L2 takes the record
from the writes that the read could not yet see, decrements the count, tests it
for zero and writes the row back. At zero the record becomes releasing and the
tensor ID enters the release queue. A consume of a record that is not active is
an error. It is counted and dropped.

Layer end and expiry
~~~~~~~~~~~~~~~~~~~~

The current layer advances when all cores enabled in ``CTRL.CORES`` have sent
layer end for it. The intake tests its marks against ``CTRL.CORES`` in every
cycle, so a write of ``CTRL.CORES`` that leaves out the cores still in the layer
advances it at once.

Requests near a layer boundary are held in the core ports, because a consume or
lookup of the next layer must not reach a record before that layer's descriptor
has issued. A port sets its own flag when its layer end leaves its queue, and
then holds every request until the advance. After an advance every port holds
its lookups and consumes while the descriptor at the queue head is due, unless
that head waits for a count overflow, which only consumes can resolve. Layer
ends are never held by the second rule. The intake sends both hold terms to each
port from registers (``layer_advanced`` and ``descriptor_due``). A held request
stays at the head of the port's two-entry request queue, and the port's request
ready falls while it waits there. The rule at the pins is given in
:doc:`interface`.

Each advance starts an expiry sweep over the 512 lifetime rows. A sweep step
reads one row and checks both of its records against the layer as it stood when
the step was granted, which a consume sent before its core's layer end can
still follow. An active record whose last-use layer is behind that layer is set
releasing and enters the release queue as if its count had reached zero. It is
counted in ``CNT_EXPIRY`` with the ``EXPIRY`` interrupt. The sweep goes on from
its position at an advance and stops 512 steps after the latest advance, so
every row is read within 512 steps of each advance, however close together the
advances come.

Layers are compared as 8-bit serial numbers, so a record that is read more than
127 layers after its last use no longer looks behind. The intake therefore
counts the advances since the sweep last passed row 0 or stood idle, and holds
the advance while that count is 63. At most 125 more advances then separate the
advance that puts a record behind from the step that reads its row.

Pipelines
---------

Directory bank
~~~~~~~~~~~~~~

A granted request enters its bank's pipeline on the next cycle. The bank has
three stages:

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
D1     Granted or woken request registered, SRAM address and read enable,
       search of the busy table for the set, merged with the ways that D2 and D3
       mark busy and the way that the completion frees, registered
D2     Row from the hold register, D3, the write buffer or the SRAM, both tag
       compares with the live bits, busy with the completion bypass, park
       decision, hit and victim select, answer into the answer queue
D3     State update registered, busy table entry set and row moved into the
       one-entry write buffer at its end
=====  ==========================================================================

The busy search compares 32 entries and is too slow to share D2 with the SRAM's
clock-to-output, so it runs in D1 and D2 starts from its registered result.

The SRAM has no write mask, so a row write carries the tags of both ways. D2
therefore takes the row from D3 or from the write buffer when either holds its
set. Without this forwarding two allocations to one set in consecutive cycles
would both pick way 0 and overwrite each other. Releases write the row as
allocations do. The write buffer writes the SRAM in the bank's next idle cycle.
A row that arrives while the buffer is full drains it at once and takes D1's
SRAM cycle, which costs the bank one cycle. Lookups thus run at one per bank
per cycle, and allocations are bounded by the tracker and the fill rate.

When an answer stall holds D2, the write buffer may drain into the SRAM during
the stall. The forwarded row then disappears and the SRAM output still shows the
row from before the write. A resumed allocation could then overwrite a live tag.
D2 therefore captures its resolved row in a hold register in the first held
cycle and uses it until D2 advances. Completions keep updating the busy state of
the held lookup throughout the stall.

The SRAM keeps its contents through reset, live bits included, so stale slices
would hit after a ``clk`` reset. After each reset every bank therefore writes
its 256 rows to zero, one a cycle, and grants nothing meanwhile. Lookups wait in
the crossbar until the clear ends, 256 cycles after the release of the reset.
The clear outlasts the 128-cycle lifetime initialization, which alone decides
when the ready outputs rise and what ``STATUS.initializing`` shows.

Lifetime bank
~~~~~~~~~~~~~

The intake grants one lifetime operation per cycle for the whole block, in this
order: the end of a release walk, a descriptor issue, a consume and a sweep
step. Consumes and sweep steps go only while the 16-entry release queue has room
for every release that they and the operations in flight can add.

The SRAM reads the row on the edge that loads L1, and the row is registered at
the end of L1, so L2 starts from flops and not from the SRAM's late
clock-to-output. At placement the lifetime banks had missed by up to 78 ps, on
paths that start at the SRAM's derated clock-to-output and pass 16 gates of
bypass, decrement and zero test (``runs/place_01.rst``). The read misses two
writes, the one on its own edge and the one at the end of L1. The first is taken
into the L1 row register and the second into L2, so consumes in consecutive
cycles both count. L2 selects the half, decrements or adds, tests for zero and
writes the record back through the bit mask. Every operation writes its record
back, changed or not, and a sweep step its whole row, so the write enable and
mask come from flops. After reset the bank writes its 128 rows free in 128
cycles.

Timing budgets
~~~~~~~~~~~~~~

Setup is checked at SS, 0.63 V, 100 C with a 5% derate on cells and nets and 10%
on the SRAMs. A register-to-register path at 833 ps has about 750 ps of data
arrival available:

==========================================  =========
Term                                        ps
==========================================  =========
Clock period                                833
Setup uncertainty                           -25
Flop setup at SS (about)                    -30
Clock OCV between launch and capture        -28
Available for clock-to-output and logic     about 750
==========================================  =========

The SRAM's Liberty view is typical only. Its clock-to-output of 218 ps is taken
as 240 ps with the 10% derate. The two paths that leave an SRAM through logic
were estimated as follows:

=======================================  ============  ===============  ==========
Path                                     Available     Estimated use    Margin
=======================================  ============  ===============  ==========
D2, SRAM read to D2 result               750           240 + 430        about 80
Fill buffer read to far L2 write pins    750           about 640        about 110
=======================================  ============  ===============  ==========

The D2 figure dates from before the busy search moved to D1, so D2 now has less
logic than estimated. Because the SRAM and the D2 registers share a regional
gate, their real OCV is below the 28 ps charged. In signoff-06 the worst
functional setup slack was +6.3 ps at SS, from ``desc_data[66]`` to an intake
queue entry register (``runs/signoff_06.rst``). Its timing through the SRAMs
rests on their typical views and is an estimate.

A regional gate sees the clock about 180 ps before the flops of its region (the
gate and the leaf tree, derated). An enable path launched from a region's flop
therefore has 833 - 180 ps, less the 25 ps uncertainty, the gate's setup of
about 60 ps and about 30 ps of OCV on the two clock paths, which leaves about
530 ps. Each enable is an OR of registered terms and needs far less.

Clocks, modes and resets
------------------------

=============  ==============  ============================  =========  ========  ======
Clock          Port            Period                        Setup      Hold      Mode
                                                             uncert.    uncert.
=============  ==============  ============================  =========  ========  ======
clk            ``clk``         833 ps (1.2 GHz)              25 ps      8 ps      func
hclk           ``hclk``        3,333 ps (300 MHz),           100 ps     8 ps      func
                               asynchronous to clk
scan_clk       ``scan_clk``    10 ns (100 MHz), shift only   25 ps      8 ps      shift
=============  ==============  ============================  =========  ========  ======

The block has two modes. In ``func`` you hold ``scan_mode`` and ``scan_en`` at
0. In ``shift`` both are 1, and two scan clock muxes (``tsc_clock_mux``) put
``scan_clk`` onto the ``clk`` and ``hclk`` roots. The constraints for the two
modes are ``constraints/func.sdc`` and ``constraints/shift.sdc``. Hold is
checked at SS and at FF.

``clk`` and ``hclk`` are asynchronous. Only the AHB bridge crosses between them.
It sends each access to ``clk`` as a toggle with the address and data held, and
takes the answer back as a toggle, both through two-flop synchronizers. The
interrupt crosses to ``hclk`` through a synchronizer as well.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain. Each
internal reset is asserted asynchronously and released two edges after its pin,
so it spans at least two edges.

In the ``clk`` domain the shared synchronizer ``u_reset_sync`` drives the
synchronous reset of the logic, about 19,000 loads. Two kinds of load need the
reset sooner than it can reach them, so they have synchronizers of their own on
``rst_n``:

* The regional gate enables take their reset term from ``u_reset_sync_gate``
  (17 loads). In the synthesis estimate the shared reset reached the gates'
  enable pins about 175 ps late. The term lets gated flops see the reset edges.
* The valid and ready outputs, and only these, are forced to 0 by the
  asynchronously asserted reset: ``desc_ready``, ``mc_flush_valid``,
  ``mc_req_valid``, ``mc_fill_ready``, ``mc_done_ready``, ``l2w_valid``, and
  ``corek_req_ready``, ``corek_rsp_valid`` and ``corek_fill_valid``. Each is
  gated by the synchronizer of its own interface (``u_reset_sync_mc``,
  ``u_reset_sync_desc``, ``u_reset_sync_l2w`` and ``u_reset_sync_core_0`` to
  ``u_reset_sync_core_3``), which is placed beside its pins. From the shared
  synchronizer these paths missed the port budgets by about 150 to 190 ps in the
  synthesis estimate.

No port thus accepts or offers a transfer while the logic behind it is in reset.
Data outputs are not forced. They go straight from their registers to the pins,
as the port budgets need, and mean nothing while their valid is 0.

The SRAMs keep their contents through reset. After a ``clk`` reset the block
therefore writes all lifetime rows free in 128 cycles and clears the directory
rows in 256 cycles, as described under Pipelines. It keeps the descriptor and
core request readys low until the lifetime rows are free and the flush below is
done. It raises ``mc_flush_valid`` one edge after the flush starts, when the
fill path and the tracker already take every beat and done. Until the memory
controller answers on ``mc_flush_ready`` the block issues no request and takes
and drops fill beats and completions. Deliveries for tracker entries from before
the reset thus cannot land on reused entries.

The AHB bridge answers ERROR while the ``clk`` domain is in reset. Each reset
reaches the other domain as a four-phase level that is held until the other side
acknowledges it. A reset of one ``clk`` cycle is thus still seen in ``hclk`` and
an ``hclk`` reset is seen in ``clk``. On the release of either reset each side
loads its expected toggle from the other side's synchronized toggle, not from
zero, so no access is replayed or lost. After either reset no access starts
until the old one has finished or been dropped and both synchronized toggles
have settled. Without that wait the first access after an ``hclk`` reset could
take the answer of the aborted one.

``hresetn`` passes only through the two-stage synchronizer ``u_hreset_sync``,
whose two flops are the only asynchronous ones of the ``hclk`` domain. The
bridge captures every address phase in registers without reset. An access in the
first ``hclk`` cycle after ``hresetn`` rises is therefore kept, although the
internal reset is released one edge later. The bridge holds it in wait states
until the internal reset is released and the hold handshake with ``clk`` has
settled, and then serves it. An address phase sampled on the first edge of a
reset is dropped, because the master has abandoned it. The internal reset forces
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq`` idle, except ``ahb_hreadyout``
in the first data phase cycle of such an early access. An access counts as
early only once the synchronizer's first stage has released, because the
registers without reset can start at any value and ``ahb_hreadyout`` must read 1
while ``hresetn`` is asserted. Only the first stage tells the cycle after the
release from the reset itself. After a release near an ``hclk`` edge the
stage has about 2.9 ns, one ``hclk`` cycle less about 0.4 ns of logic, to
resolve before a bridge register samples it, and about 1.4 ns, less the 1.5 ns
output budget as well, before the master samples ``ahb_hreadyout``. The sign-off command's reset
scheme allows the first stage to feed the second alone, so the ``hresetn``
crossing is listed with this reason and is not verified by the command. The port-level behaviour
of each reset alone is given in :doc:`interface`, section Resets.

Clock structure
---------------

``clk`` enters at the middle of the south edge. Its scan mux is placed beside the
``clk`` pin, and a root buffer beside the mux drives a spine buffer in the
middle of the die. The spine buffer feeds three ribs and the tap of the ungated
registers, so every regional gate is three buffers below the mux:

==========  =====================  =============================================
Rib         Buffer                 Gates
==========  =====================  =============================================
South-west  Middle of its gates    ``u_gate_fill``, ``u_gate_core_0``,
                                   ``u_gate_core_1``
South-east  Middle of its gates    ``u_gate_core_2``, ``u_gate_core_3``,
                                   ``u_gate_life_0`` to ``u_gate_life_3``
North       On the spine           ``u_gate_dir_0`` to ``u_gate_dir_7``
==========  =====================  =============================================

The trunk, from the mux to the gates, is routed on M6 and M7 at the default
width of 0.032 um and twice the default spacing, 0.064 um from any other net.
The double spacing keeps the coupling off the trunk. A wider trunk is not used.
The kit's width table for M6 and M7 holds only 0.032, 0.16, 0.288, 0.416 and
0.544 um, so the planned double width of 0.064 um cannot be routed, and 0.16 um
on the spine and ribs made the latest tap 7 ps later with the same drivers
(``runs/trunk_02.rst``). The 17 regional gates
are fixed by name, placed at the middle of their regions and swapped in layout
to the LVT cell of their size, ``ICGx4_ASAP7_75t_L``, each with a leaf tree
below it. Two groups of registers lie in
far clusters and get one branch buffer for each cluster: the fill region (fill
buffer, tracker and memory-controller port in the west, L2 write registers in
the east) and the ungated registers (CSR, crossbar and intake clusters). A
branch whose cluster lies more than 100 um from its head gets a trunk buffer
halfway, which the fill region's east branch and one ungated branch need
(``runs/closure_03.rst``). After the leaf trees are built, on global routes,
each tree that is more than 16 ps earlier than the latest gets pad buffers right
behind its gate or branch buffer, which keeps the gate clock pins early. The
branch buffer, the last pad and the tree's first buffers are then sized to
bring the middle of the tree's range of arrivals to the latest tree's, and the
ECO stage sizes them again on the sign-off extraction, towards the median tree
(``runs/cts_03.rst``). The SRAM clock pins hang on the leaf tree of their
region. ``scan_clk`` enters on the west edge and is buffered on its way to the
mux. The trials that led to this structure are in ``runs/cts_01.rst``.

In signoff-08, 18,469 of the 20,774 ``clk`` registers (88.9%) are behind a
regional gate, against the 85% required (``runs/signoff_06.rst``). The estimate
before the RTL was about 92%. The 2,305 ungated registers (11.1%) are the
intake, the crossbar's queue counts and pointers and the intake's own queued
requests and answers, the CSRs, the request queues of the core ports, the
tracker's free vector, credit registers and counts, and its start and done input
registers, the fill path's input valid, entry, beat and ready registers, and the
``clk`` side of the AHB bridge. ``make clock-report`` fails when the share falls
below 85%. The ``hclk`` domain has no regional gate.

Regional gates
~~~~~~~~~~~~~~

Each enable is an OR of registered terms, with no hash or arbitration logic. It
covers the region's stage valids, whatever will load the region on the next
edge, whatever the region holds for a stalled output, and the reset term from
``u_reset_sync_gate``. The test pin of each gate takes ``scan_en``.

=======================================  ===============================  ==================================================
Gate                                     Region                           Enable terms
=======================================  ===============================  ==================================================
``u_gate_dir_0`` to ``u_gate_dir_7``     Directory bank k and its SRAM    A registered request for bank k at any crossbar
                                                                          input, a completion for bank k on the bus or in
                                                                          the bank's register, D1, D2 or D3 valid, write
                                                                          buffer full, answer queue not empty, a park slot
                                                                          in use, row clear running, reset
``u_gate_life_0`` to ``u_gate_life_3``   Lifetime bank k and its SRAM     The registered operation for bank k (descriptor
                                                                          issue, consume, release end or sweep step), L1,
                                                                          L2 or outcome valid, initialization running,
                                                                          reset
``u_gate_core_0`` to ``u_gate_core_3``   Core port k, except its request  Request queue not empty, lookup or consume
                                         queue, and the crossbar's        register held, lookups awaiting their answers, an
                                         request and answer data of       answer for core k in the crossbar, an answer
                                         core k                           request for core k registered in any bank, a
                                                                          fill beat read for core k, an answer or fill
                                                                          beat in the output stage, reset
``u_gate_fill``                          Fill buffer and its SRAMs,       Beat in the input register, buffer or L2 write
                                         fill input data register,        stage not empty, tracker entry in use, a start,
                                         tracker table,                   done or credit return on its way, a walk of the
                                         memory-controller request        intake running, a completion on the bus, flush
                                         register                         running, reset
=======================================  ===============================  ==================================================

A bank's gate must be open on the cycle after the grant, and the grant comes
from the registered requests of the same cycle. The enable therefore uses the
registered bank field of each request, which is a superset of the grants, not
the grant itself.

Fine clock gates
~~~~~~~~~~~~~~~~

Registers that load on an enable get clock gates of their own in every ``clk``
unit, below the regional gates and below the ungated tap. They are ICG cells
like the regional gates, each with its test pin on ``scan_en``, so that every
register is clocked in shift. A fine gate adds no region: its registers keep the
region of the tap above it, and the 85% share of registers behind a regional
gate is counted as before.

=============================================  ==========================================  ==============================
Registers                                      Enable                                      Inserted by
=============================================  ==========================================  ==============================
Directory banks, core ports, fill path,        The register's own load enable, as          Synthesis, for enables shared
tracker, lifetime banks                        written in the RTL                          by 8 or more bits, at most 16
                                                                                           registers a gate
Intake, CSRs, crossbar, AHB bridge (both       The register's own load enable              Synthesis, for enables shared
clocks)                                                                                    by 2 or more bits, at most 16
                                                                                           registers a gate
Each entry of the intake's descriptor queue    The queue push for that entry               RTL, ``tsc_intake``, a gate
(54 bits)                                                                                  for each 16 bits
Each entry of a core port's request queue      The queue push for that entry               RTL, ``tsc_core_port``, a gate
(32 bits)                                                                                  for each 16 bits
=============================================  ==========================================  ==============================

Some registers of the ungated units would otherwise reload their own value in
every idle cycle, so their RTL gives them a load enable from the valid that
they carry or hold. Synthesis then gates them with the others.

=============================================  ==========================================
Registers                                      Load enable in the RTL
=============================================  ==========================================
Intake's lifetime operation (``life_tensor``,  A cycle that grants a lifetime operation.
``life_kind``, ``life_count``, ``life_last``,  The lifetime banks read the operation only
``life_slices`` and the four kind flags,       under ``life_valid``, which still loads
44 bits)                                       every cycle
CSR event steps (``step_q``, 4 bits a          The step or its next value is not zero
counter) and causes (``cause_q``)
CSR counters, low 4 bits                       A write to the counter, or a step that is
                                               not zero
CSR interrupt status                           A cause, or a write to ``IRQ_STATUS``
=============================================  ==========================================

The units under the regional gates take groups of 8 bits or more, because a
smaller group saves less in the busy window than its gate draws. The ungated
units and the AHB bridge take groups of 2 bits or more, because they are clocked
through the idle window. The two queues get gates in the RTL because their writes follow a valid
at the port, and synthesis judges an enable of that depth too late to gate. A
register with a synchronous reset keeps it behind its gate: synthesis opens the
gate whenever the reset is asserted, so the reset takes effect on the next edge
as before. The reset synchronizers and the crossing synchronizers have no
enable and get no gate.

Below a regional gate a fine gate is a second gate in series. It takes the place
of the last buffer level of the leaf tree: the leaf tree's buffers drive the
fine gates and the registers that load every cycle, and each fine gate drives
its registers directly. The layout flow places each fine gate at the middle of
its registers, and the tree builder counts the gate's delay and wire when it
balances the leaf tree, so a gate's registers and the registers beside them
arrive together. A gate whose registers still come late is moved up the tree
one buffer at a time, and one whose registers come early gets a pad ahead of its
clock pin. The ECO stage sizes the gates again on the sign-off extraction.

The SRAM clock pins stay on their regional gate's leaf tree and get no fine
gate. Each SRAM already gates its array with its own enables, so a fine gate in
front of it would save only the clock pin's energy, and it would add a gate's
delay to the macro pin whose arrival the tree balances against the registers
beside it.

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Skew is counted between sequentially adjacent flops, from the common point of
each flop pair, as the lecture *Clock Skew* defines it in its sections
Definitions and Implications of Definitions. It is measured at the slow and fast
corners with the sign-off derates in. The budget is allocated term by term in
the manner of *Timing Parameters for GigaBit Switch Chips (SE, IPP, and OPP)*,
section An Example of Allocating Timing and Skew.

================================================  ===========  ==========
Term (SS, nominal)                                Insertion    Skew
================================================  ===========  ==========
Scan clock mux (AO22, LVT)                        30 ps        common
Root buffer                                       25 ps        common
Trunk to tap, LVT buffers on M6 and M7            100 ps       8 ps
Regional gate (one cell type, like loads)         40 ps        5 ps
Leaf tree                                         125 ps       15 ps
OCV                                               16 ps        28 ps
Margin                                            44 ps        4 ps
Total                                             380 ps       60 ps
================================================  ===========  ==========

The terms are derived as follows:

* The scan mux and root buffer lie above the common point of all pairs. They add
  insertion but no skew.
* The nominal path from the pin to a leaf is 30 + 25 + 100 + 40 + 125 = 320 ps.
  The 5% late derate on it adds 16 ps of insertion.
* The worst pairs, such as tracker to bank, crossbar to bank and bank to crossbar,
  split near the trunk root. About 280 ps of trunk, gate and leaf then lie below
  their common point. One side late by 5% and the other early by 5% gives 0.10 x
  280 = 28 ps of skew.
* The nominal skew terms (8 + 5 + 15 ps) and the margin are therefore held to 32
  ps, and the total is the 60 ps limit. Insertion totals the 380 ps limit.

Each gate taps the trunk at 30 + 25 + 100 = 155 ps nominal, or 163 ps with the
5% late derate, within the 170 ps limit.

``make clock-report`` gives the arrival at each ``u_gate_*`` clock pin and the
skew by region on the clock tree stage, and ``make clock-report-routed`` gives
the same on the routed layout with its extracted wires. On the routed layout of
signoff-08 it gave these figures in ps (``runs/signoff_08.rst``):

==============================  ======  ==========  ==========
Figure                          Limit   Slow        Fast
==============================  ======  ==========  ==========
Latest register or SRAM         380     363.2
Latest gate clock pin           170     162.4
Skew across all ``clk`` pairs   60      56.5        39.9
Worst skew within a region      60      33.8
==============================  ======  ==========  ==========

Skew is given as a magnitude. At the slow corner the worst pairs run between
directory bank 5's answer queue and the crossbar, and between the tracker and
directory bank 5. The widest region is the ungated one, whose three clusters
share a common point about 200 ps above their registers. The largest clock pin
slew at the typical corner was 51.0 ps, against a limit of 60 ps.

Derived again from the routed tree
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The terms above are the plan's. The routed tree cannot hold the gate and leaf
terms: the fill region's L2 write registers lie about 150 um east of the fill
buffer behind the same gate, so that gate drives a head buffer, a west and an
east branch buffer and, on the east branch, a repeater before the leaf trees
begin, and every other tree is padded below its gate to that arrival
(:doc:`design_review`, row B1). From the routed tree of Release 1.2 the budget
below the gates is therefore:

================================================  ===========  ==========
Term (SS, nominal)                                Insertion    Skew
================================================  ===========  ==========
Scan clock mux, root buffer, trunk to tap         155 ps       8 ps
Regional gate                                     40 ps        5 ps
Branches and repeater (fill), pads (elsewhere)    45 ps        in the
                                                               leaf term
Leaf tree                                         125 ps       15 ps
OCV                                               18 ps        28 ps
Margin                                            -3 ps        4 ps
Total                                             380 ps       60 ps
================================================  ===========  ==========

* Below the gate the budget is 40 + 45 + 125 = 210 ps nominal, 220.5 ps with
  the late derate, against 184.7 to 219.5 ps measured at SS in run signoff-06.
* The fill gate, whose tree is the deepest, taps the trunk 20 ps earlier than
  the north gates (142.5 against 162.3 ps), since the gates sit at the middle
  of their regions. Its path is therefore 142.5 + 219.5 = 362.0 ps, and a north
  gate's 162.3 + 187.7 = 350.0 ps. The plan's margin term is spent: the sum of
  the largest terms, 162.8 + 220.5 = 383.3 ps, is over the 380 ps limit, and
  only the fill gate's early tap keeps the insertion 18 ps inside it. A fill
  gate moved further from the clock pin would break the limit.
* The skew terms are unchanged. Within the fill region the west and east trees
  differ by up to 20 ps, and its skew reads 43.6 and -46.0 ps against the 36.5
  ps of the region term; across all pairs the 60 ps limit holds.

In Release 1.3 each fine gate takes the place of the last leaf buffer level, so
the leaf term holds it, and the regional gates are LVT, which takes about 10 ps
off the gate term. The fill gate and its head buffer stand at the middle of the
region's registers, those behind fine gates counted, about 46 um from the west
branch buffer. The east branch runs about 180 um (153 um east and 27 um south)
to the L2 write registers, with a repeater at its middle. In the routed build
of the Release 1.3 flow the term from the gate clock pin to the latest register
read 216.4 ps at SS in the fill region, and the insertion 363.2 ps
(``runs/cts_04.rst``).

The clock report still prints the plan's first terms, 173.2 ps below the gate
and 36.5 ps within a region, so it reads the fill region over both.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle about twice as wide as tall at 62% starting utilization.
The SRAM area is 7,678 um2:

=======================  =====  ================  ==========
SRAM                     Count  Size (um)         Area (um2)
=======================  =====  ================  ==========
``fakeram_256x64``       8      16.72 x 42.00     5,618
``fakeregfile_128x64``   4      8.36 x 33.60      1,124
``fakeregfile_64x64``    4      8.36 x 28.00      936
Total                    16                       7,678
=======================  =====  ================  ==========

The outline follows the gated netlist of Release 1.3, whose fine clock gates
take the enable multiplexers out of the cell area. At the floorplan the
netlist holds 10,574 um2 of standard cells, so at 62% the core needs (10,574 +
7,678) / 0.62 = 29,439 um2. The core's height is a whole number of 2.16 um steps
(8 rows), so that its edges lie on both the row grid and the M4 track grid, and
its width is a whole number of sites. The outline is fixed as a core of 246.24 x
120.96 um (56 steps), 2.16 um inside a die of 250.56 x 125.28 um (31,390 um2),
exactly twice as wide as tall. The next step down, 118.8 um, would give 62.8%
and a die 2.04 times as wide as tall, and the next step up 60.6%. The cells,
taps and SRAMs fill 61.68% of the core at the floorplan by ``make
utilization``.

The south pins bound the width. At their nominal 6 and 3 pins per micron on M5
and M7 they need about 254 um, with the M5 slots under the core straps left
empty, so the floorplan raises both densities by two 2% steps, to 6.24 and 3.12
pins per micron, to fit them on the 246.24 um core. The Release 1.2 outline, a
core of 255.744 x 127.44 um in a die of 260.064 x 131.76 um (34,266 um2), was
sized at 62% from the netlist with multiplexers.

Macros
~~~~~~

The SRAMs are placed by the data flow:

* The eight directory SRAMs stand in a row along the north edge in four mirrored
  pairs (R0 and MY, never rotated). Each pair faces a shared channel that holds
  the two banks' logic, which extends south below the SRAMs. The north rib feeds
  the eight directory gates along this row.
* The crossbar, tracker and intake fill the middle band, between the banks and
  the ports.
* The four fill-buffer SRAMs sit near the south edge at the west end of the
  core, over the memory-controller and core 0 pins, with a 10.8 um band below
  them for the port registers.
* The four lifetime SRAMs sit south of the centre, near cores 2 and 3 and the
  descriptor pins, from which their operations come.

Pins
~~~~

All wide ports sit on the south edge, against the L2 interconnect, in its order:
memory controller, cores 0 to 3, descriptor, L2 write. ``clk`` enters in a 6 um
gap between core 1 and core 2, near the middle of the edge. AHB-Lite, ``hclk``,
``hresetn``, ``rst_n`` and all scan ports are on the west edge. The order and the
pin counts are given in :doc:`pin_order`.

The south edge carries about 2,090 pins. At 8 pins per micron they would need
about 262 um, more than the core's width of 246.24 um. They are therefore placed
at about 6 per micron on M5 (48 nm pitch) and 3 per micron on M7 (64 nm pitch),
raised by 4% to fit the core (Outline). The M5 slots under the core M5 straps
stay empty, so the placed pins span 244.5 um (:doc:`pin_order`).

The fill fanout and the crossbar crowd the south band while the banks pull the
trunk north. Each port is registered within about 20 um of its pins, and every
data output comes straight from a register.

Routing and power
~~~~~~~~~~~~~~~~~

M2 to M7 carry signals, M1 is left to the cells' pins, and M8 and M9 carry only
power. The mesh steps down to the M1 and M2 rails on straps of M7, M6 and M5,
and reaches the SRAMs' M4 power pins through M7 and M5 straps over each SRAM
(``runs/pdn_01.rst``). The M9 straps of each net are 2.0 um wide and 10.8 um
apart (``runs/pdn_02.rst``). Wider spacing let the fill buffer's SRAM current
run too far along M8. The core M5 straps stand 5.4 um apart for each net, so a
rail that an SRAM halo cuts is still fed within about 5 um of its end
(``runs/closure_03.rst``). Together they keep the static drop fed at the
block's own M9 pins below 2.7% on each rail.

Port budgets
------------

The external delays below are counted from the mean clock arrival at the port
registers. What remains for the path between pin and register is the period less
the budget and the setup uncertainty. About 60 ps of it goes to the flop setup
and OCV, so a memory-controller input has about 290 ps of wire and logic.

=====================  ============  ======  ===========================
Interface              Budget        Clock   Left for pin to register
=====================  ============  ======  ===========================
Memory controller      455 ps        clk     353 ps
Cores 0 to 3           375 ps        clk     433 ps
Descriptor             415 ps        clk     393 ps
L2 write               300 ps        clk     508 ps
AHB-Lite               1.5 ns        hclk    1,733 ps
=====================  ============  ======  ===========================

The same figures hold for outputs, from the register's clock pin to the port. In
``shift`` each port has a 2 ns tester budget on ``scan_clk``.

Scan
----

There are 32 scan chains. 31 balanced chains hold the ``clk`` flops and one
holds the ``hclk`` flops, and no chain crosses a domain. Flops are swapped to
scan flops after the floorplan and stitched by location after global placement.
Because the reset synchronizers need flops with an asynchronous reset, the 20
flops of the ten synchronizers are left out of the chains and listed. All other
flops have a synchronous reset or none. The spare flops (Spare cells) are not on
the chains either: their clock, data, scan enable and scan input are tied low,
and the scan shift check lists them apart as unscanned spares.

Spare cells
-----------

A logic fix after the masks are made must not need every layer again. The
block therefore carries spare cells in its base layers, which a metal-only
change can wire into the logic (hand-off requirement of Release 1.5).

Kinds
~~~~~

One cluster holds one cell of each kind below, chosen for the changes that this
block's logic would need. Its control is mostly valids, enables and selects,
compares of pointers and counts, and registered stages, all on clock gates.

==========  =========================  ===================================================
Kind        Cell                       Reason
==========  =========================  ===================================================
inv_a,      ``INVx1_ASAP7_75t_R``      A missing or wrong inversion, the most common fix;
inv_b       (two)                      two, since one fix often needs a pair
buf         ``BUFx2_ASAP7_75t_R``      Drive a long change wire, or part a load
nand2_a,    ``NAND2x1`` (two),         Qualify a valid, an enable or a select with one
nand2_b,    ``NOR2x1``, ``AND2x2``,    more term; AND2 and OR2 start at x2 in the kit
nor2,       ``OR2x2``
and2, or2
xor2,       ``XOR2x1``, ``XNOR2x1``    Compare a pointer or count bit, or invert under a
xnor2                                  condition
aoi21,      ``AOI21x1``, ``OAI21x1``   A select or priority term in one cell
oai21
flop_a,     ``SDFHx1_ASAP7_75t_R``     A missing pipeline stage or state bit, often two;
flop_b      (two)                      the design's own scan flop
gate        ``ICGx1_ASAP7_75t_R``      A clock gate for registers that a change adds or
                                       moves, since every unit is gated
delay       ``HB1xp67_ASAP7_75t_R``    The kit's hold buffer, for a hold miss found after
                                       the masks
tie pair    ``TIEHIx1``, ``TIELOx1``   The inputs' tie-low, and a 1 for a change that
                                       needs one
==========  =========================  ===================================================

All are RVT, the threshold of most of the block's logic, and the smallest size
that the flow does not bar, since a spare that leaks less costs less in every
chip that never uses it. The hold buffer is the exception: synthesis and repair
bar the kit's ``xp`` sizes against pin congestion in dense rows, which a cell
placed alone does not cause, and the kit has no other delay cell.

Count, share and place
~~~~~~~~~~~~~~~~~~~~~~

The grid has 67 points. Its 7 rows are 18.83 um apart. Even rows hold 10 points
26.47 um apart, and odd rows 9 points at the middles between them. The outer
rows and columns stand 4 um inside the core. A point inside an SRAM or its
2.16 um halo moves to the nearest side of it that lies in no other SRAM's halo
and at least 8 um from a cluster already placed, so clusters stand between the
SRAMs, and the lowest row lies in the 10.8 um south band. A point with no such
side is dropped: in the north-east corner, ``spare_r6c9`` lies in directory bank
7's SRAM against the core's edge, and its sides are taken by the clusters beside
and below it. The placement stage lists the clusters that it placed in
``4_spare_clusters.txt``.

There are 66 clusters of 18 cells, 1,188 cells of 153.0 um2, 1.4% of the
10,634 um2 of standard cells that synthesis delivers and about 1.1% of the
routed standard-cell area. They count in the starting utilization, which stays
within 61 to 63% on the Release 1.3 outline.

The layout places the clusters after global placement and the scan stitch
(``flow/spares.tcl``). Each cell goes on the first free site of its row from its
place in the cluster, clear of taps and SRAM halos, and is fixed (FIRM) before
the other cells are legalized, so that the legalizer moves the logic aside. Left
to the legalizer, a cluster in a full channel between two SRAMs had moved 22 um.

Every kind lies within 25 um of every logic cell outside the SRAMs, measured
from cell centre to cell centre along x plus y, the length of a change's wire.
``make spare-reach`` measures this from the DEF, kind by kind, and fails on a
DEF with one cluster taken out.

Wiring
~~~~~~

Every input of a cluster, clock pins included, is on the cluster's tie-low net.
The tie-high cell's output and every other output are open. The spare flop's
clock is tied low, so it draws no clock power and belongs to no clock region;
the gated-flop share of the clock report counts ``clk`` flops alone, and the
spare flops apart. The cells and their tie-low nets are dont_touch once wired,
so repair, the clock tree stage and the ECO stage neither size, move nor remove
them. ``make spare-keep`` shows this for ``remove_buffers``,
``eliminate_dead_logic`` and ``repair_design``. A script that edits the layout
must never name a spare to ``remove_buffers``, which removes a buffer that it
is given by name even when the buffer is dont_touch.

A change that uses a spare flop connects its clock to the leaf net that clocks
the registers it joins, the net on their clock pins, at the point of that net
nearest the flop. Behind a regional gate this keeps the flop gated and skewed
like its neighbours. The net of a fine clock gate may be taken only if the flop
loads on that gate's enable, and only while the gate drives 16 registers or
fewer. A flop that must run while its region's gate is closed takes the nearest
leaf net of the ungated tree instead. Its scan enable and scan input stay tied
low, so it stays off the chains, and the change lists it as unscanned. A spare
clock gate takes its clock from a leaf net in the same way, and its test
enable moves from the tie-low net to ``scan_en``'s nearest buffered net, so that
the registers behind it shift. The clock report and the idle power check count
cells named ``spare_`` apart, so a change that puts a spare clock gate to use
must rename it or add it to their fine gates.

Metal revision
--------------

Software must tell a metal revision of the block from its base layers (hand-off
requirement of Release 1.5). The read-only register ``REVISION`` at offset
``0x044`` holds a 4-bit metal revision in bits [3:0], 0 in Releases 1.5 and 1.6; its
other bits read 0, and a write answers OKAY and changes nothing, as a write to
``ID`` does. ``ID`` and every other register are unchanged.

Each bit of the field has a tie pair of its own in the CSR unit,
``u_csr.g_revision[i].u_tie_high`` and ``u_tie_low``, placed side by side in one
row and fixed there. The bit's net, ``u_csr.metal_revision[i]`` in the layout,
runs from one cell of the pair (the tie-low for a 0) to the read logic; the DEF
escapes its brackets (``u_csr.metal_revision\[i\]``).
Synthesis keeps both cells of each pair (``set_dont_touch``), and the tie-low
cell's net reaches the read logic as a signal, since synthesis does not look
through an instantiated cell; the net has one load. The layout names the net,
and keeps the cells and the net dont_touch. So no constant is folded into the
read multiplexer, and a metal-only change sets a bit by moving its net from the
tie-low cell's output to the tie-high cell's beside it, a change of wires and
vias on the lowest layers over the pair.

A step from one metal revision to another moves one net for every bit that
differs: to the tie-high cell for a 1, and back to the tie-low cell for a 0.
The field counts 15 metal revisions of one base, and a release with new base
layers starts again at 0. A metal revision is made only by such a change on the
routed database of its base release (``make metal``). A new synthesis would
build other logic, so it is not a metal revision. The RTL's parameter
``METAL_REVISION`` gives the RTL of each revision, which synthesis takes with
``-revision`` (``make synth METAL_REVISION=1``) to give the reference netlist
that the changed layout is proved equal to.

Threshold voltages and power
----------------------------

Cells are RVT and LVT. SLVT is used only where timing repair needs it, and at
most 35% of cells may be SLVT. The clock trunk and leaf trees are LVT.

With the clock running and no work, standard-cell power must be at most 15% of
full load. When idle, all 17 gates are closed and only the trunk, the ungated
tree, the ungated flops and leakage draw power. The sustained workload of the
testbench measures both figures, from its busy phase and its idle window.

From Release 1.3 the standard-cell power of the sustained workload has aims of
its own on top of the 15%: at most 32.0 mW in the busy window, and at most
3.6 mW and 12% of busy in the idle window (Release 1.2: 40.0 mW, 4.8 mW and
12%). The fine clock gates in every unit serve them, and the load enables of
the ungated units above take registers off the ungated tree in idle cycles. Leakage is about 0.03 mW at the typical corner,
two thirds of it in the LVT cells, so moving cells from LVT to RVT cannot pay a
measurable share of either target.

Static IR drop must be at most 3% of the supply on each rail. The analysis
assumes 1.5 mW for each 256x64 SRAM and 1.1 mW for each two-port SRAM. These are
estimates. The sign-off power analysis adds the clock-pin energy of the SRAM
Liberty views (1.345 pJ per edge, about 3.2 mW per clock pin at 1.2 GHz) on top
of these, so the drop it reports is pessimistic. All SRAM power and drop figures
are estimates.

Verification
------------

A Python reference model and two Murphi models come before the RTL. The first
Murphi model (``model/slice_protocol.m``) covers the slice protocol between
intake, bank, tracker and fill, at the smallest size at which requests collide.
The second (``model/bank_pipeline.m``) follows the directory bank pipeline cycle
by cycle, with its park slots, write buffer and forwarding. What the models
check and what they leave out is described in :doc:`models`.

Each fix in the models was switched off once and gave a counterexample. This
page takes up each of them:

==========================  ==========================================================
Model switch                Where this page takes it up
==========================  ==========================================================
``FIX_RELEASE_CANCEL``      The expander cancels a tensor that enters release
                            (Releases)
``FIX_RELEASE_COUNTER``     The 8-bit release counter per bank, with writeback
                            completions counted (Prefetch)
``FIX_COUNT_HOLD``          The count overflow hold (Prefetch)
``FIX_MC_FLUSH``            The flush after each ``clk`` reset (Resets)
``FIX_LIFE_INIT``           Every lifetime record written free after each ``clk``
                            reset (Resets)
``FIX_LAYER_GATE``          The two request holds in the core ports (Layer end and
                            expiry)
``FIX_CREDIT_RETURN``       No credit for produce and scratch lookups, and every
                            outcome that starts nothing returns one (Tracker credits)
``BREAK_COMPILER_RULE``     A tensor is live from its first use less the distance
                            (Slice placement)
``FIX_R1_FORWARD``          D2 forwards the row from D3 and the write buffer
                            (Directory bank)
``FIX_R2_PARK_IN_D2``       Park slots written at the end of D2 and compared every
                            cycle (Completion bus and park slots)
``FIX_R12_GRANT``           The grant rule on free park slots (Completion bus and
                            park slots)
``FIX_HOLD_ROW``            The D2 hold register (Directory bank)
==========================  ==========================================================

The models assume what the Operation section describes: a lookup of a slice
under writeback waits and then misses, a walk may end with writebacks in flight,
a waiting slice does not hold the release queue, and a ``clk`` reset drops every
request in flight without an answer.

The self-checking testbench is written from this page and :doc:`interface`. Its
runs are listed in :doc:`design_review` against the cases that they cover.
``+test=latency`` measures the fill latency and ``+test=workload`` the sustained
fill rate (``FIGURE fill_cycles_per_slice``). The release run signoff-06
measured 4 cycles and 16.0 cycles a slice (``runs/signoff_06.rst``).

References
----------

* *Clock Skew*, lecture slides, sections Definitions and Implications of
  Definitions.
* *Timing Parameters for GigaBit Switch Chips (SE, IPP, and OPP)*, ARL Working
  Note ARL-96-04, section An Example of Allocating Timing and Skew.
