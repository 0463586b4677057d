signoff-01: first whole sign-off run
====================================

The whole flow was rebuilt from a clean checkout of commit ``e734003``
(``make gds``, then ``signoff run signoff/kasese_tsc.toml -j 4``). It took 47
minutes on a shared machine. The verdict was SIGNOFF FAIL. Most of the failed
checks failed only on pending rows that had been written before the flow routed,
under which nothing failed any more. The checks that found a real miss are
listed below.

Result
------

==============  ==========================================================================
Check           Result
==============  ==========================================================================
bench           17 of 17 items pass: 16.0 cycles a slice, 1.0 lookups a bank a cycle,
                fill latency 4 cycles
coverage        100% of lines, 99.8% of branches
mutants         25 of 30 caught over all modules (85% needed), 18 of 20 in control logic
gatesim         every run passes on the synthesized and the final netlist
equiv, rtl      the final netlist equals the synthesized one and the RTL
crossings       85 crossings, every one listed and of its scheme
placement       legal, 70.2% of the core
routing         no router marker, no open, no short
lvs             clean (traced metal, SRAMs as black boxes)
structure       22 AHB input bits unread and not listed
electrical      clock slew at the two scan muxes' A2 pins, 235 ports without a buffer
slack           func: setup -1.7 ps (SS, 2 endpoints), hold -0.4 ps (FF, 3 endpoints);
                shift: hold down to -222 ps on 57 to 129 endpoints, output hold -160 ps
ir              3.13% on VDD (21.9 mV at a fill buffer SRAM), against 3%
drc             M6.W.2 (142 markers) and V7.M7.EN.1 (20), all in the grid's via stacks
record          no ``runs/signoff.csv`` yet
==============  ==========================================================================

Lines from the report:

.. code-block:: text

   fail setup/func/SS: -0.001747 ns (at least 0), mc_fill_valid to u_fill.in_data_q[125]$_DFFE_PP_/D; 2 of 43115 endpoints miss
   fail hold/func/FF: -0.000409 ns (at least 0), desc_data[42] to u_intake.queue_entry[0][7]$_DFFE_PP_/D; 3 of 43108 endpoints miss
   fail hold/shift/SS: -0.22236 ns (at least 0), u_ahb_bridge.down_ack$_DFF_P_/QN to u_ahb_bridge.u_sync_clk.meta[0]$_DFF_P_/D; 57 of 43147 endpoints miss
   fail output_hold/shift/SS: -0.15956 ns (at least 0), u_ahb_bridge.hrdata_q[6]$_DFFE_PP_/QN to scan_out[31]; 36 of 1613 endpoints miss
   fail slew/func/SS: 3 pins over; worst u_scan_mux_clk.u_mux/A2 0.4265 ns (at most 0.32)
   fail port_buffers: 235 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   fail drop/VDD: 3.1281 % (at most 3), 21.9 mV at u_fill.g_buffer[0].u_mem.u_mem (6.34, 26.88)
   fail rule/M6.W.2: 142 of 'Max. vertical width of M6 : 640nm'
   fail rule/V7.M7.EN.1: 20 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

Figures: 85,030 synthesized cells, 95,078 placed cells, 15,033 um2 of cells and
7,678 um2 of SRAM in a core of 255.4 x 127.4 um, 665,457 um of wire, 110 mW in the
workload's busy window, of which 67.8 mW are the SRAMs. The SRAM power and the
drop rest on the SRAMs' typical-only abstract views and the stated per-SRAM power,
so both are estimates.

Diagnosis
---------

The shift-mode hold misses are paths between the ``clk`` and ``hclk`` domains,
which become paths of one clock when ``scan_clk`` drives both roots. The
``hclk`` tree is about 250 ps shorter than the ``clk`` tree, and the flow
repaired hold in the functional mode only. The output hold misses on
``scan_out[31]`` have the same cause, since that chain holds the ``hclk`` flops
and the port budget counts from the mean arrival.

The slew misses are at pin A2 of the scan clock muxes, the select that an
inverter of ``scan_mode`` at the west edge drives over one long wire to the
muxes, which the clock stage had moved beside the ``clk`` pin in the middle of
the south edge (:doc:`closure_01`). The port buffer misses are inputs that the
placement stage did not buffer. The DRC markers are at the grid's M5 to M8 via stacks, whose M6
landings are 1.54 um tall against a 640 nm limit, and no marker is on a signal
wire. The mutants that survived are a clock gate's test pin held at 1 and the
gate reset synchronizer's second stage, which no port shows, and three
internal compares.

Fix
---

Hold repair in the shift mode, repeaters on the select lines of the ``clk``
mux, buffers on the ports, and the last setup and hold endpoints in the routed
ECO stage were put into the flow. The grid's via stacks were redrawn. The testbench took up the
survivors. See the later records for the figures after these changes.

Not checked
-----------

The SRAMs have typical views only, so every path through them and every SRAM
power figure is an estimate. No fault of the project's own (``[[fault]]``) is
listed, and no view was compared by ``[[rebuilt]]``.
