pdn-02: the grid fed at the block's own pins, with M9 straps every 10.8 um
==========================================================================

The grid is now fed at the block's own M9 pins, the sign-off command's default,
and the bump array of :doc:`pdn_01` left the sign-off configuration. The
block's limit is its own share of the drop, since the chip's bumps and grid add
theirs on top. On the grid of :doc:`signoff_02`, with M9 straps 1.6 um wide
every 21.6 um of each net, ``signoff run --only ir`` gave:

.. code-block:: text

   fail drop/VDD: 3.36 % (at most 3), 23.5 mV at u_fill.g_buffer[0] (6.34, 26.88)
   pass drop/VSS

Diagnosis
---------

The worst drop stood at the fill buffer's four SRAMs, which draw about 31 mW
within 70 x 28 um at the west edge, against about 2 to 4 mW for each directory
SRAM. The command's voltage files hold the voltage of each cell's supply pin
only, not of the grid's nodes, so the drop could not be split by layer from
them. The analysis of :doc:`pdn_01` had compared grids instead: with the
straps fed along their length, M9 at 2.0 um every 10.8 um gave 18.3 mV on VDD
and 14.5 mV on VSS against 23.5 and 15.8 mV. The SRAM current crosses M5 to M8
over the SRAMs and then runs along M8 to the nearest M9 strap of its net, so
the M9 pitch sets the longest M8 run. M8 and M9 carry no signals, so their
widths and pitches cost no routing.

Fix
---

M9 straps are 2.0 um wide every 10.8 um of each net (``strap_m9`` in
``flow/settings.tcl``), two and a half times the metal of the earlier 1.6 um
every 21.6 um, and the longest M8 run to an M9 strap is halved. M8 stays at 1.6 um every 10.8 um. The V8 cuts keep their 114 nm pitch.

Result
------

``make eco`` of :doc:`closure_02`, then ``signoff run
signoff/kasese_tsc.toml --only ir -D layout=<that layout> -j 4``, 618 s:

.. code-block:: text

   drop/VDD: 2.481 % (at most 3), 17.4 mV at clkbuf_leaf_39_clk_fill_0_net (49.032, 38.61)
   drop/VSS: 2.5536 % (at most 3), 17.9 mV at clkbuf_2_2__f__021899_ (150.498, 49.14)
   note: static, with ideal supplies: VDD over its 23 pin shapes on M9; VSS over its 24 pin shapes on M9

==========================  ==========================  ==========================
Rail                        M9 1.6 um every 21.6 um     M9 2.0 um every 10.8 um
==========================  ==========================  ==========================
VDD                         3.36% (23.5 mV)             2.48% (17.4 mV)
VSS                         passed                      2.55% (17.9 mV)
==========================  ==========================  ==========================

Both rails are under the 2.7% aimed at, which leaves 0.3 points of the 3%
limit. The worst point has left the fill buffer's SRAMs for leaf clock buffers
between the fill buffer and the tracker. The deck's DRC on this grid is judged
by the next whole sign-off run. The pending row ``kasese_tsc:ir`` is removed.

Fed instead at a bump array with each rail's bumps about 50 um apart (43 to
54 um in x, 50 um in y, VSS offset by about 25 um, each bump as five points
along one M9 strap), the same layout gives 5.18% (36.2 mV) on VDD at the fill
buffer and 4.39% (30.7 mV) on VSS, against 7.06% and 4.79% in :doc:`pdn_01`.
That is the drop the block adds between such bumps and its cells, and is
given to the chip in :doc:`../doc/integration`.

SRAM power
----------

The sign-off power step gives each SRAM's power from its Liberty view over
the workload's busy window (``power/instances.tsv`` of the run above). The
specification's estimate for the SRAM itself is added on top, so the SRAM
power in the analysis is the sum. All these figures are estimates, because
the SRAM views are abstract and typical only.

=====================================  =============  ===========  ==========  =========
SRAM                                   View           Liberty mW   Stated mW   Sum mW
=====================================  =============  ===========  ==========  =========
``g_dir[0].u_dir_bank.u_sram``         256x64         2.56         1.5         4.06
``g_dir[1].u_dir_bank.u_sram``         256x64         1.99         1.5         3.49
``g_dir[2].u_dir_bank.u_sram``         256x64         2.43         1.5         3.93
``g_dir[3].u_dir_bank.u_sram``         256x64         2.35         1.5         3.85
``g_dir[4].u_dir_bank.u_sram``         256x64         1.94         1.5         3.44
``g_dir[5].u_dir_bank.u_sram``         256x64         3.00         1.5         4.50
``g_dir[6].u_dir_bank.u_sram``         256x64         2.72         1.5         4.22
``g_dir[7].u_dir_bank.u_sram``         256x64         2.79         1.5         4.29
``g_life[0].u_life_bank.u_sram``       128x64         0.23         1.1         1.33
``g_life[1].u_life_bank.u_sram``       128x64         0.13         1.1         1.23
``g_life[2].u_life_bank.u_sram``       128x64         0.13         1.1         1.23
``g_life[3].u_life_bank.u_sram``       128x64         0.13         1.1         1.23
``u_fill.g_buffer[0].u_mem``           64x64          6.65         1.1         7.75
``u_fill.g_buffer[1].u_mem``           64x64          6.64         1.1         7.74
``u_fill.g_buffer[2].u_mem``           64x64          6.67         1.1         7.77
``u_fill.g_buffer[3].u_mem``           64x64          6.64         1.1         7.74
Total                                                                          67.78
=====================================  =============  ===========  ==========  =========

The lifetime SRAMs are idle for most of the busy window, so they draw little
beyond leakage. The fill buffer's four SRAMs, written and read every cycle of
a fill, carry 31.0 mW of the 67.8 mW.
