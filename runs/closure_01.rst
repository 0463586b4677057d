closure-01: port buffers, shift hold and the routed ECO at both corners
=======================================================================

The whole sign-off run of :doc:`signoff_01`, on the layout at commit e734003,
failed on four groups of items that the layout flow owns:

.. code-block:: text

   fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ...
   fail slew/func/SS: 3 pins over; worst u_scan_mux_clk.u_mux/A2 0.4265 ns (at most 0.32), u_scan_mux_hclk.u_mux/A2 0.4167 ns
   fail port_buffers: 235 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   fail setup/func/SS: -0.001747 ns, mc_fill_valid to u_fill.in_data_q[125]$_DFFE_PP_/D; 2 of 43115 endpoints miss
   fail hold/func/FF: -0.000409 ns, desc_data[42] to u_intake.queue_entry[0][7]$_DFFE_PP_/D; 3 of 43108 endpoints miss
   fail hold/shift/SS: -0.22236 ns, u_ahb_bridge.down_ack$_DFF_P_/QN to u_ahb_bridge.u_sync_clk.meta[0]$_DFF_P_/D; 57 of 43147 endpoints miss
   fail output_hold/shift/SS: -0.15956 ns, u_ahb_bridge.hrdata_q[6]$_DFFE_PP_/QN to scan_out[31]; 36 of 1613 endpoints miss

This run was made on the current RTL, so its netlist is not that of e734003.

Diagnosis
---------

The unread inputs are the low bit of ``ahb_htrans``, which an access does not
need because ``ahb_htrans[1]`` alone tells NONSEQ and SEQ from IDLE and BUSY,
and write data bit 7 and bits 31:12, which no register field takes. They are
listed under ``[[allow]]`` with these reasons.

The slew misses are not on the scan clock. Pin A2 of each scan clock mux is
the select from an inverter of ``scan_mode`` at the west edge, whose one wire
runs about 185 um to the clk mux beside the clk pin. Case analysis holds
``scan_mode`` in both modes, so repair never buffers that wire.

The placement stage put no buffer on the ports.

In shift both roots take ``scan_clk``, and the hclk tree was about 250 ps
shorter than the clk tree. The crossings between the two domains, which func
does not time for hold, then became hold paths of one clock, and the hclk
chain's last flop reached ``scan_out[31]`` early against a budget that counts
from the mean arrival. The clock stage repaired hold with the func constraints
only. The ECO stage timed one corner, the slow one, and repaired hold alone.

Fix
---

- Placement runs ``buffer_ports`` on inputs and outputs, and puts a buffer on
  ``scan_en`` and ``scan_mode``, which ``buffer_ports`` leaves out because
  case analysis holds them.
- The clock stage puts three repeaters on each select line of the clk mux,
  and pads the hclk tree behind its mux up to the latest clk leaf tree (9
  pads, mean late arrival 348.3 ps against 360.0).
- The clock stage loads the shift constraints as a second mode, with scenes
  ``shift_slow`` and ``shift_fast``, so that one repair meets setup and hold
  in both modes at both corners.
- The ECO stage loads both corners and both modes on the routed wires, and
  repairs the ends that miss setup or hold by less than 1 ps of margin. It
  keeps the port nets and their buffers as routed, moves each new cell beside
  its load, and calls the router up to three times before it routes the nets
  left with markers from scratch.

Two trials were dropped. A hold margin of 10 ps in the clock stage (twice the
setting) left hold misses of -5.5 ps at the fast corner and -12.2 ps in shift,
because the ends at ``u_fill.in_data_q`` share their D input with a setup path
from ``mc_fill_valid``. Before the ports were kept, an ECO hold repair of
1,313 buffers, and later one of a single buffer and a resized port buffer, left
router opens at the port pins (``scan_in[1]`` on the west edge), and extraction
refused the layout.

Results
-------

The flow's own figures, on estimated wires in the clock stage and on extracted
wires in the ECO stage:

.. code-block:: text

   cts: after the tree, shift_slow corner: setup WNS 464.1 ps, TNS 0.0 ps, hold WNS -76.2 ps, TNS -22868.3 ps
   cts: after repair, slow corner: setup WNS 9.1 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
   cts: after repair, fast corner: setup WNS 171.8 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps
   cts: after repair, shift_fast corner: setup WNS 606.5 ps, TNS 0.0 ps, hold WNS 3.3 ps, TNS 0.0 ps
   route: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 14.3 ps, cell area 23099 um2
   eco: before, shift_fast corner: setup WNS 639.2 ps, TNS 0.0 ps, hold WNS -1.7 ps, TNS -1.7 ps
   eco: after, fast corner: setup WNS 173.9 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps
   eco: after, shift_fast corner: setup WNS 639.2 ps, TNS 0.0 ps, hold WNS 1.2 ps, TNS 0.0 ps
   eco: after, setup WNS 9.7 ps, TNS 0.0 ps, hold WNS 1.2 ps, cell area 23099 um2

The same items in ``signoff run --only slack,electrical,structure`` on the
new layout:

.. code-block:: text

   pass setup/func/SS: 0.013233 ns (at least 0), mc_fill_valid to u_fill.in_data_q[181]$_DFFE_PP_/D
   pass hold/func/FF: 0.002677 ns (at least 0), g_core[3].u_core_port.fill_spare[1][223]$_DFFE_PP_/QN to u_fill.l2_spare_data[0][6]$_DFFE_PP_/SI
   pass hold/shift/FF: 0.001106 ns (at least 0), scan_in[28] to g_dir[0].u_dir_bank.buffer_row[26]$_DFFE_PP_/SI
   pass output_hold/shift/FF: 0.035585 ns (at least 0), g_dir[0].u_dir_bank.buffer_row[35]$_DFFE_PP_/QN to scan_out[26]
   pass slew/func/SS: 0 pins over; worst _138969_/B3 0.1928 ns (at most 0.32)
   pass port_buffers: 0 ports meet logic with no buffer or pad between
   pass unread_input: 0 unlisted unread inputs

================================  ======================  ======================
Item                              Before (e734003)        After
================================  ======================  ======================
unread_input                      22 unlisted             0 (22 listed)
slew at SS, worst                 0.4265 ns, 3 pins       0.1928 ns, 0 pins
port_buffers                      235 ports               0
setup/func/SS                     -1.7 ps, 2 ends         +13.2 ps
hold/func/FF                      -0.4 ps, 3 ends         +2.7 ps
hold/shift, worst corner          -222 ps (SS), 57 ends   +1.1 ps (FF)
output_hold/shift, worst          -160 ps (SS), 36 ends   +35.6 ps (FF)
cell area                         22,847 um2              23,099 um2
================================  ======================  ======================

Not checked
-----------

Only structure, electrical and slack were run on this layout, and the rest of
sign-off was not. The clocks check, whose skew and port figures the hclk pads
can move, had not finished when this record was written. The items of every check still fail on the stale
pending rows, which are not part of this change. The drc and ir items of the
whole run (M6.W.2, V7.M7.EN.1 and a drop of 3.13% on VDD) and the mutants score
(83.3% against 85) were left as they were. The ECO's comment on new cells was
reworded after the run, with no change to its commands.
