Pin order
=========

The wide ports of Kasese-TSC sit on the south edge of the block, facing the L2
interconnect, and follow its order from west to east: memory controller, cores
0 to 3, descriptor and L2 write. ``clk`` sits alone in a 6 um gap between core 1
and core 2, near the middle of the edge. AHB-Lite with ``hclk`` and ``hresetn``,
``rst_n`` and the scan ports are on the west edge. No pins are placed on the
north and east edges.

The floorplan script ``flow/floorplan.tcl`` places the pins from its list
``pin_order``. ``make check-floorplan`` reads the tables on this page and fails
when that list or the placed pins differ from them (:doc:`checks`). If you
change the order, change the list and this page together.

South edge
----------

South-edge pins are placed at 6 per micron on M5 (48 nm pitch) and 3 per micron
on M7 (64 nm pitch), 9 per micron in all. An M5 slot that lies under a core M5
strap is skipped, so that every pin can leave northward on its own track, and M5
ends up at about 5.3 pins per micron. The pin counts come from the port tables
in :doc:`interface`. The span of a group runs from its first pin to its last, as
placed.

=====  ===================  ===============  =====  =========
Order  Group                Ports            Pins   Span (um)
=====  ===================  ===============  =====  =========
1      Memory controller    ``mc_*``         319    37.8
2      Core 0               ``core0_*``      342    40.6
3      Core 1               ``core1_*``      342    40.6
4      Clock                ``clk``          1      0.0
5      Core 2               ``core2_*``      342    40.5
6      Core 3               ``core3_*``      342    40.5
7      Descriptor           ``desc_*``       130    15.4
8      L2 write             ``l2w_*``        274    32.5
\      Total                                 2,092  254.5
=====  ===================  ===============  =====  =========

The pins run from 2.89 to 257.34 um, inside the core's 2.16 to 257.90 um. The
span is centred on the edge, and because the 1,003 pins west of the gap and the
1,088 east of it are not equal, ``clk`` sits at 125.01 um, 5.02 um west of the
middle. Its nearest neighbours are 3 um away on either side. Every pin shape
lies inside the die, against its edge.

Within a group the ports follow the port tables in :doc:`interface`, and each
bus is placed in bit order from west to east. The four core groups share one
order, with k the number of the core.

=================  ====================================================
Group              Ports, west to east
=================  ====================================================
Memory controller  ``mc_req_valid``, ``mc_req_ready``, ``mc_req_write``,
                   ``mc_req_tensor``, ``mc_req_slice``,
                   ``mc_req_l2_slice``, ``mc_req_entry``,
                   ``mc_fill_valid``, ``mc_fill_ready``,
                   ``mc_fill_entry``, ``mc_fill_beat``, ``mc_fill_data``,
                   ``mc_done_valid``, ``mc_done_ready``,
                   ``mc_done_entry``, ``mc_flush_valid``,
                   ``mc_flush_ready``
Core k             ``corek_req_valid``, ``corek_req_ready``,
                   ``corek_req_data``, ``corek_rsp_valid``,
                   ``corek_rsp_ready``, ``corek_rsp_tag``,
                   ``corek_rsp_hit``, ``corek_rsp_slice``,
                   ``corek_fill_valid``, ``corek_fill_ready``,
                   ``corek_fill_tensor``, ``corek_fill_slice``,
                   ``corek_fill_beat``, ``corek_fill_data``
Descriptor         ``desc_valid``, ``desc_ready``, ``desc_data``
L2 write           ``l2w_valid``, ``l2w_ready``, ``l2w_addr``, ``l2w_data``
=================  ====================================================

West edge
---------

West-edge pins are placed on M4 and M6, the horizontal layers, at 4 per micron
on each, and are listed from south to north. They take 19.6 um, from 54.47 to
74.09 um, in the middle of the longest stretch of the edge that no SRAM flush
with the west side of the core covers.

=====  ==============  ===================================================  =====
Order  Group           Ports, south to north                                Pins
=====  ==============  ===================================================  =====
1      Clock reset     ``rst_n``                                            1
2      Register bus    ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_haddr``,  89
                       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
                       ``ahb_hwdata``, ``ahb_hready``, ``ahb_hreadyout``,
                       ``ahb_hrdata``, ``ahb_hresp``, ``ahb_irq``
3      Scan            ``scan_clk``, ``scan_mode``, ``scan_en``,            67
                       ``scan_in``, ``scan_out``
\      Total                                                                157
=====  ==============  ===================================================  =====
