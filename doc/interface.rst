Interface
=========

Kasese-TSC is seen from outside through four streaming interfaces on ``clk``,
an AHB-Lite register slave on ``hclk`` and a scan port. The plan and its
derivations are in :doc:`specification`.

Sizes in this page are given for ``DIR_BANKS`` = 8. Where 4 banks differ, the
4-bank value follows in parentheses. Port widths do not change with
``DIR_BANKS``.

Transfers
---------

Every stream uses ``_valid`` and ``_ready``. A transfer takes place on a rising
edge of ``clk`` where both are high. A sender must hold ``_valid`` and its data
stable until the transfer. A receiver may raise or lower ``_ready`` at any time.
Every data output of the block comes straight from a register. The valid and
ready outputs come from registers and are forced to 0 while ``rst_n`` is
asserted (section Resets).

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  =====  =====================================================
Port              Dir    Width  Description
================  =====  =====  =====================================================
``clk``           in     1      Main clock, 833 ps
``rst_n``         in     1      Reset of the ``clk`` domain, active low, asynchronous
``hclk``          in     1      Register bus clock, 3,333 ps, asynchronous to ``clk``
``hresetn``       in     1      Reset of the ``hclk`` domain, active low, asynchronous
``scan_clk``      in     1      Scan shift clock, 10 ns
``scan_mode``     in     1      1 selects ``scan_clk`` for every clock root
``scan_en``       in     1      1 shifts the scan chains
``scan_in``       in     32     Scan chain inputs
``scan_out``      out    32     Scan chain outputs
================  =====  =====  =====================================================

In functional operation ``scan_mode`` and ``scan_en`` are held at 0 and
``scan_out`` carries no function. The scan chains are inserted by the layout
flow, so in RTL ``scan_out`` is driven 0.

Descriptor
~~~~~~~~~~

================  =====  =====  ====================================
Port              Dir    Width  Description
================  =====  =====  ====================================
``desc_valid``    in     1      Descriptor valid
``desc_ready``    out    1      Descriptor accepted into the queue
``desc_data``     in     128    Tensor descriptor (format below)
================  =====  =====  ====================================

=========  =====================  ==========================================
Bits       Field                  Meaning
=========  =====================  ==========================================
9:0        tensor                 Tensor ID
13:10      consumers              Consumer-core mask, bit k for core k
21:14      count                  Reference count, 1 to 255
29:22      first                  First-use layer
37:30      last                   Last-use layer
50:38      slices                 Slice count, 1 to 4,096 (1 to 2,048)
52:51      kind                   0 fetch, 1 produce, 2 scratch
127:53     reserved               Must be zero
=========  =====================  ==========================================

A descriptor with kind 3, a count of 0, a slice count of 0 or above the
maximum, or a reserved bit set is dropped when it reaches the queue head. It
sets ``DESC_ERROR`` in ``IRQ_STATUS`` and counts in ``CNT_ERROR``.

Core ports
~~~~~~~~~~

Each of the four cores (k = 0 to 3) has its own request, response and fill
streams.

======================  =====  =====  =============================================
Port                    Dir    Width  Description
======================  =====  =====  =============================================
``corek_req_valid``     in     1      Request valid
``corek_req_ready``     out    1      Request accepted
``corek_req_data``      in     32     Core request (format below)
``corek_rsp_valid``     out    1      Lookup answer valid
``corek_rsp_ready``     in     1      Lookup answer taken
``corek_rsp_tag``       out    8      Core tag of the lookup
``corek_rsp_hit``       out    1      1 hit, 0 miss
``corek_rsp_slice``     out    12     L2 slice index of a hit, 0 on a miss
``corek_fill_valid``    out    1      Fill beat valid
``corek_fill_ready``    in     1      Fill beat taken
``corek_fill_tensor``   out    10     Tensor ID of the beat
``corek_fill_slice``    out    12     Slice number of the beat within its tensor
``corek_fill_beat``     out    5      Beat number, 0 to 15 (0 to 31)
``corek_fill_data``     out    256    Beat data
======================  =====  =====  =============================================

=========  =====================  ================================================
Bits       Field                  Meaning
=========  =====================  ================================================
1:0        op                     0 lookup, 1 consume, 2 layer end, 3 reserved
11:2       tensor                 Tensor ID (lookup, consume)
23:12      slice                  Slice number (lookup)
31:24      tag                    Core tag, returned with the answer (lookup)
=========  =====================  ================================================

Fields that an operation does not use are ignored. A request with op 3 is
accepted, dropped, sets ``REQ_ERROR`` and counts in ``CNT_ERROR``.

Memory controller
~~~~~~~~~~~~~~~~~

=======================  =====  =====  ===========================================
Port                     Dir    Width  Description
=======================  =====  =====  ===========================================
``mc_req_valid``         out    1      Request valid
``mc_req_ready``         in     1      Request taken
``mc_req_write``         out    1      0 fill (DRAM to L2), 1 writeback (L2 to DRAM)
``mc_req_tensor``        out    10     Tensor ID
``mc_req_slice``         out    12     Slice number within the tensor
``mc_req_l2_slice``      out    12     L2 slice index
``mc_req_entry``         out    5      Tracker entry
``mc_fill_valid``        in     1      Fill beat valid
``mc_fill_ready``        out    1      Fill beat taken
``mc_fill_entry``        in     5      Tracker entry of the beat
``mc_fill_beat``         in     5      Beat number, 0 to 15 (0 to 31)
``mc_fill_data``         in     256    Beat data
``mc_done_valid``        in     1      Writeback done valid
``mc_done_ready``        out    1      Writeback done taken
``mc_done_entry``        in     5      Tracker entry of the finished writeback
``mc_flush_valid``       out    1      Flush request after a ``clk`` reset
``mc_flush_ready``       in     1      Flush finished
=======================  =====  =====  ===========================================

A fill request asks for every beat of one slice, once each, in any order and
interleaved with other entries as the controller likes. A writeback request asks
the controller to copy the L2 slice to DRAM. The controller reads L2 itself and
answers on ``mc_done`` when the copy is done. The block carries no DRAM address.

L2 write
~~~~~~~~

================  =====  =====  =============================================
Port              Dir    Width  Description
================  =====  =====  =============================================
``l2w_valid``     out    1      Write valid
``l2w_ready``     in     1      Write taken
``l2w_addr``      out    16     {L2 slice index[11:0], beat[3:0]}
                                ({L2 slice index[10:0], beat[4:0]})
``l2w_data``      out    256    Beat data
================  =====  =====  =============================================

AHB-Lite
~~~~~~~~

=================  =====  =====  =============================================
Port               Dir    Width  Description
=================  =====  =====  =============================================
``ahb_hsel``       in     1      Slave select
``ahb_haddr``      in     12     Byte address
``ahb_htrans``     in     2      Transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``     in     1      1 write
``ahb_hsize``      in     3      Transfer size, only 2 (word) is legal
``ahb_hwdata``     in     32     Write data
``ahb_hready``     in     1      Previous transfer finished on the bus
``ahb_hreadyout``  out    1      Slave ready
``ahb_hrdata``     out    32     Read data
``ahb_hresp``      out    1      0 OKAY, 1 ERROR
``ahb_irq``        out    1      Interrupt, level, on ``hclk``
=================  =====  =====  =============================================

An access is a NONSEQ or SEQ transfer with ``ahb_hsel`` and ``ahb_hready`` high.
The block inserts wait states while the access crosses to ``clk`` and back. An
ERROR response takes the usual two cycles. Accesses of a size other than a word,
to an unaligned or unmapped address, or while the ``clk`` domain is in reset get
an ERROR response and have no effect.

Addresses and their slices
--------------------------

A slice of tensor T with slice number s has its place
p = (s + 2 x T) mod 2,048 (mod 1,024). Its bank is p mod 8 (p mod 4) and its set
is p / 8 (p / 4). Each set has two ways. The L2 slice index of an entry is
{bank, set, way}, with the way in bit 0, the set in bits 8:1 and the bank above.

A tensor's consecutive slices fall in consecutive banks, and one tensor never puts
more than two slices on one set. The compiler chooses tensor IDs so that at most
two live slices share a set across the prefetch window.

Layers are 8-bit serial numbers. The block keeps the current layer, which starts
at 0 after a ``clk`` reset. For layers a and b, a is behind b when
(b - a) mod 256 is 1 to 127.

Operation
---------

Descriptors
~~~~~~~~~~~

Descriptors enter a queue of four and are handled in order. The head issues when
(first - current) mod 256 is at most ``CTRL.DISTANCE``, or is 128 to 255, which
means that the descriptor is late. Descriptors must be queued fewer than 128
layers before their first use, and a tensor's lifetime plus ``CTRL.DISTANCE`` must
span fewer than 128 layers.

Issuing first updates the tensor's lifetime record:

==========  ================================================================
Record      Outcome
==========  ================================================================
free        The record becomes active with the descriptor's count, last-use
            layer, slice count and kind.
active      The count grows by the descriptor's count, and the last-use layer
            becomes the later of the two. If the sum exceeds 255 the record is
            unchanged, ``COUNT_OVERFLOW`` is set, and the descriptor waits at the
            head until the sum fits. It is tried again after each consume of
            the tensor and each end of a release, and each try that still does
            not fit sets ``COUNT_OVERFLOW`` again. A reuse must carry the
            record's kind and slice count, or it is dropped as a descriptor
            error.
releasing   The descriptor waits at the head until the release ends, and then
            issues as for a free record.
==========  ================================================================

The expander then looks up every slice of the tensor in order, one lookup a
cycle at most:

===========================  ======================================================
Directory                    Outcome
===========================  ======================================================
valid entry with the tag     Hit. The slice is reused, nothing changes.
busy entry with the tag      The lookup waits in its bank until the entry
                             completes. After a fill it then hits, and after
                             a writeback it is handled as a slice with no
                             entry.
no entry, a way free         A fetch slice takes the way as busy and a tracker
                             entry, and a fill request goes to the memory
                             controller. A produce or scratch slice takes the way
                             as valid at once.
no entry, both ways taken    The slice waits in the intake, counts in
                             ``CNT_SET_FULL``, sets ``SET_FULL``, and retries
                             after a way in its bank is freed.
===========================  ======================================================

A waiting slice blocks the rest of its tensor and every later descriptor, and
does not hold the crossbar. A way freed between the lookup and its "full"
answer is seen, so the slice retries at once. The block counts the ways freed in
each bank (releases and writeback completions) in an 8-bit counter that the
lookup samples when it is issued. At most 32 writebacks and the few releases
already in the bank pipelines can complete while one lookup is in flight, so the
counter cannot wrap in that time.

Fills
~~~~~

The tracker has 32 entries. A fill request names its entry on
``mc_req_entry``. The memory controller returns the slice's beats on ``mc_fill``.
Each beat is written to L2 on ``l2w`` and sent to every core that is in the
tensor's consumer mask and in ``CTRL.CORES``, on ``corek_fill``. The beats of one
slice leave in the order in which they arrived. Beats of different slices may
interleave.

With every destination ready and no other traffic, a beat accepted on
``mc_fill`` on edge n is valid on ``l2w`` and on ``corek_fill`` from edge n + 3
on. The beat is offered in one cycle and appears at the outputs four cycles
later, which is the fill latency of 4 cycles (at most 5 are allowed).
The block accepts one beat a cycle for as long as the destinations take one beat
a cycle. When a destination stalls, at most 64 beats are held, and then
``mc_fill_ready`` falls.

An entry's fill completes when the last of its beats has been taken by every
destination. The directory entry then becomes valid, and lookups that wait on
it are answered. A beat or a done for an entry that does not expect it is
dropped, sets ``MC_ERROR`` and counts in ``CNT_ERROR``.

Cores must take fill beats without waiting for any lookup answer. A bank that
holds an answer that its core does not take stops for every source, so a core
must also take lookup answers without waiting for fill beats or any other
transfer of the block.

Lookups
~~~~~~~

A lookup from a core is answered on ``corek_rsp`` with its tag:

===========================  =============================================
Directory                    Answer
===========================  =============================================
valid entry with the tag     Hit, with the entry's L2 slice index
busy entry with the tag      Hit once its fill has completed, miss once
                             its writeback is done
no entry                     Miss
===========================  =============================================

A core's lookups may be answered out of order. Lookups from several sources to
one bank in one cycle are served in a free order. A bank parks up to four
lookups that wait on busy entries. It accepts one lookup a cycle while at most
one is parked, fewer with two or three parked and none with four, so the later
requests of a core whose next lookup goes to that bank wait until a parked
lookup is answered.

Consumes and layers
~~~~~~~~~~~~~~~~~~~

A consume lowers the tensor's count by one. When the count reaches zero the
record becomes releasing and the tensor enters the release queue. A consume of a
record that is not active is dropped, sets ``CONSUME_ERROR`` and counts in
``CNT_ERROR``. Two consumes of one tensor in one cycle or in consecutive cycles
both count.

A layer end from core k marks core k done with the current layer. Once every core
in ``CTRL.CORES`` is marked, the current layer advances by one and the marks
clear. Every request from a core that is already marked, a second layer end
included, is held in its port until the layer advances, because it belongs to the
next layer.

After an advance, lookups and consumes from every core are held in their ports
while the head of the descriptor queue is due (its first-use layer is the current
one or late), so that no core sees a tensor of the new layer before its
descriptor has updated the lifetime record. A head that waits for a count
overflow does not hold the cores, because only their consumes can make room.
The hold looks only at the queue head and ends at the first head that is not
due, so it covers a tensor only if its descriptor was offered before the advance
and is queued behind no descriptor with a later first-use layer. Layer ends are
never held by this rule.

A held request has no effect and gets no answer until its hold ends. The port
has a request queue of two entries, so a core can see one request accepted after
its layer end, or in the cycle after an advance, that is then held in the queue
and served late. ``corek_req_ready`` is low while a held request waits in the
queue.

Each advance starts an expiry sweep over all records. An active record whose
last-use layer is behind the current layer is released as if its count had
reached zero, sets ``EXPIRY`` and counts in ``CNT_EXPIRY``. The sweep reads one
record row in each cycle in which no release end, descriptor issue or consume
uses the records and the release queue has room, and it reads every row within
512 such sweep steps. An active record whose last-use layer falls behind at an
advance is therefore released within 512 sweep steps of that advance. To keep
this bound with short layers, an advance waits while 63 layers have advanced
since the sweep last began a pass at the first row or last stood idle, which
only layers shorter than about eight sweep steps can bring about. A tensor ID
may come back with another kind or slice count only after this bound, because
until then a descriptor can still find the old record active.

Releases
~~~~~~~~

Releases are served ahead of descriptors. A release looks up every slice of the
tensor. A fetch or scratch slice is freed at once. A produce slice stays busy,
a writeback request goes to the memory controller, and the slice is freed when
``mc_done`` names its entry. A slice that is busy with its fill is released once
the fill completes. When every slice has been looked up the record becomes free.

If the tensor that the expander is working on enters the release queue, the
expander drops the rest of that tensor, and the release starts once the
expander's lookups of that tensor have been answered.

A ``clk`` reset drops every lookup in flight without an answer, so the cores
must be reset with the block or restart their lookups after it.

Where requests meet
~~~~~~~~~~~~~~~~~~~

====================================================  ================================================
Case                                                  Outcome
====================================================  ================================================
Two lookups of one slice in one cycle                 Both answered, in a free order
Lookup of a slice whose fill is in flight             Hit after the last beat has gone to every
                                                      destination
Core lookup of a slice being written back             Miss once the writeback is done, in the
                                                      meantime it waits
Prefetch of a slice being written back                Waits, then takes a way once the writeback
                                                      is done, so no fill request precedes the done
Two prefetch slices on one set in consecutive cycles  They take different ways
A descriptor for a tensor that is releasing           Waits until the release ends
Reuse while the same tensor is being expanded         Handled after the expansion, in queue order
Consume that brings the count to zero while the       The rest of the expansion is dropped, the
tensor is being expanded                              release follows its answered lookups
Consume of a free or releasing record                 Dropped, ``CONSUME_ERROR``
Count sum above 255 on reuse                          Descriptor waits, ``COUNT_OVERFLOW``
Fill beats of two entries on the same cycles          Order of departure is the order of arrival
Same tracker entry, beat after the entry is done      Dropped, ``MC_ERROR``
====================================================  ================================================

Registers
---------

Registers are 32 bits wide at word addresses. Unlisted bits read 0 and ignore
writes.

=======  =================  ======  =========================================================
Offset   Name               Access  Fields
=======  =================  ======  =========================================================
0x000    ``ID``             RO      [7:0] version 1, [11:8] ``DIR_BANKS``
0x004    ``CTRL``           RW      [3:0] ``DISTANCE`` (reset 2), [11:8] ``CORES`` (reset 0xF)
0x008    ``STATUS``         RO      [7:0] current layer, [8] initializing, [9] flushing,
                                    [15:10] tracker entries in use, [16] descriptor queue empty,
                                    [17] release queue empty, [18] a slice waits for a full set
0x00C    ``IRQ_STATUS``     W1C     [0] ``SET_FULL``, [1] ``CONSUME_ERROR``, [2] ``EXPIRY``,
                                    [3] ``COUNT_OVERFLOW``, [4] ``DESC_ERROR``, [5] ``REQ_ERROR``,
                                    [6] ``MC_ERROR``, reset 0
0x010    ``IRQ_ENABLE``     RW      Same bits as ``IRQ_STATUS``, reset 0
0x020    ``CNT_HIT``        WC      Core lookups answered hit
0x024    ``CNT_MISS``       WC      Core lookups answered miss
0x028    ``CNT_FILL``       WC      Fills completed
0x02C    ``CNT_WRITEBACK``  WC      Writebacks completed
0x030    ``CNT_SET_FULL``   WC      Prefetch lookups answered set full, counted again at
                                    each retry
0x034    ``CNT_ERROR``      WC      Dropped descriptors, requests, consumes, beats and dones
0x038    ``CNT_EXPIRY``     WC      Records released by the expiry sweep
0x044    ``REVISION``       RO      [3:0] metal revision, 0 in Releases 1.5 and 1.6
=======  =================  ======  =========================================================

``REVISION`` is a constant of the layout: it counts the metal-only changes
of the base layers, from 0 in the first base release, and starts again at 0
with each release of new base layers. ``ID`` does not change between metal
revisions. Releases before 1.5 answer ERROR at ``0x044``, and like every
register ``REVISION`` answers ERROR while the ``clk`` domain is in reset.

WC counters are 32 bits, reset to 0, wrap, and clear when written with any
value. An event that reaches a counter in the cycle of its clearing write is
counted after the clear, and a cause that recurs in the cycle of its W1C write
leaves its bit set. ``CTRL.CORES`` must have at least one bit set. The layer
advances as soon as every core in ``CTRL.CORES`` has ended it, also when a write
of ``CTRL.CORES`` completes that set. A fill beat goes to the cores that ``CTRL.CORES``
enables when the beat is taken on ``mc_fill``, so a write during a fill can
change the destinations between the beats of one slice.
``ahb_irq`` is high while any bit of ``IRQ_STATUS`` is set with its bit in
``IRQ_ENABLE``, after a synchronizer of two ``hclk`` edges.

Resets
------

``clk`` domain reset
~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asserted asynchronously and released inside the block two ``clk``
edges after the pin, so it spans at least two edges. While it is asserted every
``_valid`` and ``_ready`` output of the ``clk`` domain is 0, so no stream accepts
or offers a transfer, and all directory, tracker, fill, queue and register state
is cleared. Data outputs carry no meaning while their ``_valid`` is 0. The SRAM
contents are kept.

After the release the block does two things at once. It writes every lifetime
record free, which takes 128 cycles, and it raises ``mc_flush_valid``. Until the
memory controller answers with ``mc_flush_ready``, the block issues no request,
and takes and drops every beat and done without an error (``mc_fill_ready`` and
``mc_done_ready`` high). The controller answers once nothing from before the
reset can still arrive. ``desc_ready`` and ``corek_req_ready`` stay low until
both are over.
Each directory bank also writes its 256 rows empty after the release, which
takes 256 cycles. Lookups that arrive meanwhile are taken and wait, so the first
answers can come up to about 256 cycles after the release.

While the ``clk`` domain is in reset, and until the bridge has seen its release,
every AHB access gets an ERROR response. The bridge learns of the reset through
a level that it must acknowledge, so a reset of one ``clk`` cycle is still seen.
An access that is in progress at the reset gets an ERROR response, unless its
answer reaches the bridge before the reset does, and has taken effect at most
once.

``hclk`` domain reset
~~~~~~~~~~~~~~~~~~~~~

``hresetn`` is asserted asynchronously and released inside the block two
``hclk`` edges after the pin. While it is asserted ``ahb_hreadyout`` is 1,
``ahb_hresp`` is 0 and ``ahb_irq`` is 0, also at power-up and when a reset is
asserted again soon after a release. The first access after a reset that is
asserted again before the third ``hclk`` edge after a release can wait one more
cycle, because the block has only just released its own reset or not yet. The
``clk`` domain keeps working and its registers keep
their values. An access that was in progress takes effect at
most once, and its answer is dropped. After the release the bridge holds the
first access in wait states until the ``clk`` side has finished or dropped the
old one, so no answer is ever given to the wrong access.

Reset of both
~~~~~~~~~~~~~

The two resets may be asserted and released in any order. Each domain behaves
as described for its own reset.
