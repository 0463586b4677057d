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
and about 82,000 cells. Because the sign-off flow handles about 110,000 cells in
one level on this kit, no partition is hardened. A hierarchy would also split
the IR-drop limit and the skew budget across a boundary for no gain in run time.

The ports, the registers and what each request sees at the ports are given in
:doc:`interface`. This page describes the structure behind them, its timing and
clocking, and the floorplan.

Size and throughput
-------------------

The sizing parameter ``DIR_BANKS`` sets the number of directory banks. It is 8
as planned, and 4 is accepted. Only these two values keep the slice size a power
of two (512 B at 8 banks and 1 KB at 4). At 4 banks the lookup rate halves and
about a third of the cells go. The ports keep their 8-bank widths at both
values. If the first synthesis at 8 banks gives more than 105,000 cells, the
bank logic is redesigned before the parameter is lowered.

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
``tsc_dir_bank``       8          1 x ``fakeram_256x64``           256 sets of 2 ways, one 32-bit tag per way, valid
                                  (single port)                    and busy bits in flops, 4 park slots, write buffer
``tsc_dir_xbar``       1                                           5 sources (intake, cores 0 to 3) to ``DIR_BANKS``
                                                                   banks, and the answers back
``tsc_life_bank``      4          1 x ``fakeregfile_128x64``       256 lifetime records of 32 bits, two per row,
                                  (two port, bit mask)             with count, add and expiry sweep
``tsc_intake``         1                                           Descriptor queue, prefetch window, slice expander,
                                                                   release queue, tracker credits
``tsc_tracker``        1                                           32 entries for fills and writebacks in flight,
                                                                   memory-controller requests, completion bus
``tsc_fill``           1          4 x ``fakeregfile_64x64``        Fill buffer of 64 beats of 256 bits, L2 write and
                                  (two port)                       core multicast
``tsc_core_port``      4                                           Request decode, answer queue, fill output register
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

Each way of a set holds one 32-bit tag. The valid and busy bits of the ways are
kept in flops beside the SRAM, so that completions can update them without an
SRAM access.

==============  =====  ==================================================
Field           Bits   Meaning
==============  =====  ==================================================
tensor          10     Tensor ID
slice           12     Slice number within the tensor
kind            2      Fetch, produce or scratch
consumers       4      Consumer-core mask for the fill multicast
spare           4      Written 0
==============  =====  ==================================================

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
it must keep at most two live slices on any set across the prefetch window. A
slice that still finds its set full waits, is counted and raises the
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
allocates a free way. Fetch slices are marked busy and take a tracker entry, and
produce and scratch slices are valid at once. If both ways are taken, the slice
waits in the intake and retries after the next release in its bank. A waiting
slice blocks its tensor and the rest of the queue.

A set-full answer can cross with a release of a way in the same bank. The intake
therefore keeps a release counter for each bank, which counts the ways freed in
that bank, writeback completions included. The counter is sampled when a lookup
is issued. If it has changed when the set-full answer arrives, the slice retries
at once instead of waiting for a release that may never come.

Releases
~~~~~~~~

The expander always serves the release queue ahead of prefetch. A waiting
prefetch slice does not hold its crossbar port, because space comes back only
through releases. A release looks up each slice of the tensor. Fetch and scratch
slices are freed at once, produce slices get a writeback request and are freed
by its completion, and a slice that is still busy with its fill is released once
the fill completes. The walk ends by setting the record free.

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
without a fill. Free credits plus entries in use always equal 32, and the
testbench asserts it.

Fill
~~~~

A fill beat from the memory controller carries its tracker entry and beat
number. It moves through four registers:

#. Edge n, the edge that accepts the beat, registers it at the port.
#. Edge n + 1 writes it into the fill buffer.
#. Edge n + 2 reads it from the buffer.
#. Edge n + 3 registers it at the pins of L2 write and of each subscribed core.

A beat presented in the cycle before edge n is therefore at the output pins in
the fourth cycle after it, one cycle inside the limit of five. The longest leg
is the buffer read to the far L2 write pins, 200 to 230 um away. A staging
register on that leg would use the fifth cycle and leave no margin, so the leg
is timed as one cycle (see the budgets below).

A beat leaves the buffer when all its destinations have taken it, and the
departure of the last beat of a slice completes the tracker entry. The buffer
holds 64 beats. When a destination stalls, ``mc_fill_ready`` falls after 64
beats.

Completion bus and park slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker drives at most one completion per cycle onto a bus that reaches all
banks. A fill completion makes its entry valid, and a writeback completion frees
it.

A lookup that finds its entry busy is written into one of its bank's 4 park
slots at the end of D2. It re-enters the bank pipeline ahead of new grants when
its completion passes. D2, D3 and all park slots compare the completion bus in
each cycle. A lookup therefore cannot park after its completion has gone by. A
bank grants a new lookup only while its free park slots outnumber the lookups in
D1 and D2, which keeps a fifth busy lookup out of full slots.

Each source takes at most one answer per cycle. A bank whose answer is not taken
holds D3 and stalls behind it.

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
layer end for it. Each advance starts an expiry sweep, which reads the lifetime
rows in the banks' idle read cycles. An active record whose last-use layer is
behind the current layer is released as if its count had reached zero, and is
counted in ``CNT_EXPIRY`` with the ``EXPIRY`` interrupt.

Pipelines
---------

Directory bank
~~~~~~~~~~~~~~

A granted request enters its bank's pipeline on the next cycle. The bank has
three stages:

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
D1     Granted request registered, SRAM address and read enable
D2     SRAM read, both tag compares, valid and busy with the completion bypass,
       forwarding from D3 and the write buffer on a set match, park decision, hit
       and victim select, registered
D3     State update, merged 64-bit row into the one-entry write buffer, answer
       registered
=====  ==========================================================================

The SRAM has no write mask, so a row write carries the tags of both ways. D2
therefore takes the row from D3 or from the write buffer when either holds its
set. Without this forwarding two allocations to one set in consecutive cycles
would both pick way 0 and overwrite each other. The write buffer writes the SRAM
in the bank's next idle cycle. A second allocation while the buffer is full
costs the bank one cycle. Lookups thus run at one per bank per cycle, and
allocations are bounded by the tracker and the fill rate.

When an answer stall holds D2, the write buffer may drain into the SRAM during
the stall. The forwarded row then disappears and the SRAM output still shows the
row from before the write. A resumed allocation could then overwrite a live tag.
D2 therefore captures its resolved row in a hold register in the first held
cycle and uses it until D2 advances. Completions keep updating the valid and
busy bits of the held lookup throughout the stall.

Lifetime bank
~~~~~~~~~~~~~

L1 registers the operation and reads the row. L2 selects the half, bypasses from
the writes in flight so that consumes in consecutive cycles both count,
decrements or adds, tests for zero and writes the row back through the bit mask.
The initialization after reset and the expiry sweep use the read port in cycles
that no operation needs.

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
as 240 ps with the 10% derate. Each figure below that includes an SRAM is an
estimate until a characterized view exists.

=======================================  ============  ===============  ==========
Path                                     Available     Estimated use    Margin
=======================================  ============  ===============  ==========
D2, SRAM read to D2 register             750           240 + 430        about 80
Lifetime L2, SRAM read to row write      750           about 650        about 100
Fill buffer read to far L2 write pins    750           about 640        about 110
=======================================  ============  ===============  ==========

D2 thus has about 510 ps after the SRAM for the compare and select logic, which
is estimated at about 430 ps derated. Because the SRAM and the D2 register share
a regional gate, their real OCV is below the 28 ps charged.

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
so it spans at least two edges. The internal reset is a term of each regional
gate's enable, which lets gated flops see those edges. The ready outputs are
forced low by the asynchronously asserted reset, so no port accepts a transfer
while the logic behind it is in reset.

The SRAMs keep their contents through reset. After a ``clk`` reset the block
therefore writes all lifetime rows free, which takes 128 cycles, and keeps the
descriptor and core request readys low until that is done. It also raises
``mc_flush_valid``, issues no request, and takes and drops fill beats and
completions until the memory controller answers on ``mc_flush_ready``.
Deliveries for tracker entries from before the reset thus cannot land on reused
entries.

The AHB bridge answers ERROR while the ``clk`` domain is in reset. Each reset
reaches the other domain as a four-phase level that is held until the other side
acknowledges it. A reset of one ``clk`` cycle is thus still seen in ``hclk`` and
an ``hclk`` reset is seen in ``clk``. On the release of either reset each side
loads its expected toggle from the other side's synchronized toggle, not from
zero, so no access is replayed or lost. After either reset no access starts
until the old one has finished or been dropped and both synchronized toggles
have settled. Without that wait the first access after an ``hclk`` reset could
take the answer of the aborted one. The port-level behaviour of each reset alone
is given in :doc:`interface`, section Resets.

Clock structure
---------------

``clk`` enters at the middle of the south edge and passes its scan mux to a root
buffer and a buffered trunk on M6 and M7. The trunk is a spine up the centre
line of the die with a south rib, which feeds the fill, core and lifetime gates,
and a north rib with one tap beside each directory bank. Below the taps are 17
regional gates, fixed by name, each with a leaf tree. The SRAM clock pins hang
on the leaf tree of their region, not on a separate macro tree.

The ungated flops are the intake, the CSRs and the request input registers of
the ports, about 7 to 8% of the ``clk`` flops. About 92% of the flops are thus
behind a regional gate, against the 85% required. The ``hclk`` domain has no
regional gate.

Regional gates
~~~~~~~~~~~~~~

Each enable is an OR of registered terms, with no hash or arbitration logic. It
covers the region's stage valids, whatever will load the region on the next
edge, whatever the region holds for a stalled output, and the internal reset.
The test pin of each gate takes ``scan_en``.

=======================================  ===============================  ==================================================
Gate                                     Region                           Enable terms
=======================================  ===============================  ==================================================
``u_gate_dir_0`` to ``u_gate_dir_7``     Directory bank k and its SRAM    A registered request for bank k at any crossbar
                                                                          input, D1, D2 or D3 valid, write buffer full, a
                                                                          park slot in use, a completion for bank k on the
                                                                          bus, reset
``u_gate_life_0`` to ``u_gate_life_3``   Lifetime bank k and its SRAM     A registered operation for bank k (consume,
                                                                          descriptor issue, release end), L1 or L2 valid,
                                                                          initialization running, sweep running, reset
``u_gate_core_0`` to ``u_gate_core_3``   Core port k, except its request  Registered request valid, an answer on its way
                                         input register                   to core k, a fill beat read for core k, an answer
                                                                          or fill output held, answer queue not empty,
                                                                          reset
``u_gate_fill``                          Fill buffer and its SRAMs,       Registered beat or completion at the
                                         tracker, memory-controller port  memory-controller port, buffer not empty,
                                                                          tracker entry in use or an allocation on its
                                                                          way, request or ``l2w`` output held, flush
                                                                          running, reset
=======================================  ===============================  ==================================================

A bank's gate must be open on the cycle after the grant, and the grant comes
from the registered requests of the same cycle. The enable therefore uses the
registered bank field of each request, which is a superset of the grants, not
the grant itself.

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
Scan clock mux (AO22 or NAND pair, LVT)           30 ps        common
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
* The worst pairs, such as tracker to bank, crossbar to bank and bank to core,
  split near the trunk root. About 280 ps of trunk, gate and leaf then lie below
  their common point. One side late by 5% and the other early by 5% gives 0.10 x
  280 = 28 ps of skew.
* The nominal skew terms (8 + 5 + 15 ps) and the margin are therefore held to 32
  ps, and the total is the 60 ps limit. Insertion totals the 380 ps limit.

Each gate taps the trunk at 30 + 25 + 100 = 155 ps nominal, or 163 ps with the
5% late derate, within the 170 ps limit. The clock report gives the arrival at
each ``u_gate_*`` clock pin and the skew by region.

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

The 82,000 cells are estimated at about 11,700 um2. At 62% the core needs
(11,700 + 7,678) / 0.62 = 31,250 um2, which at 2:1 is 250 x 125 um. The first
synthesis fixes the figure.

Macros
~~~~~~

The SRAMs are placed by the data flow:

* The eight directory SRAMs stand in a row along the north edge in four mirrored
  pairs (R0 and MY, never rotated). Each pair faces a shared channel that holds
  the two banks' logic, which extends south below the SRAMs. The trunk's north
  rib runs along this row.
* The crossbar, tracker and intake fill the middle band, between the banks and
  the ports.
* The four fill-buffer SRAMs sit near the south edge, between the
  memory-controller pins and the core pins.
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
264 um on a 250 um edge. They are therefore placed at about 6 per micron on M5
(48 nm pitch) and 3 per micron on M7 (64 nm pitch). At 9 pins per micron they
take about 232 um, or 238 um with the ``clk`` gap.

The fill fanout and the crossbar crowd the south band while the banks pull the
trunk north. Each port is registered within about 20 um of its pins, and all
outputs come straight from registers.

Routing and power
~~~~~~~~~~~~~~~~~

M1 to M7 carry signals and M8 and M9 carry the power mesh. The mesh reaches the
M1 and M2 rails and the SRAMs' M4 power pins through stacked vias. The M9 straps
are at most about 40 um apart, which keeps the static drop within the limit
below.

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
Because the reset synchronizers need flops with an asynchronous reset, they are
left out of the chains and listed. All other flops have a synchronous reset or
none.

Threshold voltages and power
----------------------------

Cells are RVT and LVT. SLVT is used only where timing repair needs it, and at
most 35% of cells may be SLVT. The clock trunk and leaf trees are LVT.

With the clock running and no work, standard-cell power must be at most 15% of
full load. When idle, all 17 gates are closed and only the trunk, the ungated
flops and leakage draw power. The sustained workload of the testbench measures
both figures, from its busy phase and its idle window.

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

The self-checking testbench is written from this page and :doc:`interface`. Its
runs are listed in :doc:`design_review` against the cases that they cover.

References
----------

* *Clock Skew*, lecture slides, sections Definitions and Implications of
  Definitions.
* *Timing Parameters for GigaBit Switch Chips (SE, IPP, and OPP)*, ARL Working
  Note ARL-96-04, section An Example of Allocating Timing and Skew.
