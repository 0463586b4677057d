Pin order
=========

The wide ports of Kasese-TSC sit on the south edge of the block, facing the L2
interconnect, and follow its order from west to east: memory controller, cores
0 to 3, descriptor and L2 write. ``clk`` sits alone in a 6 um gap between core 1
and core 2, near the middle of the edge. AHB-Lite with ``hclk`` and ``hresetn``,
``rst_n`` and the scan ports are on the west edge. No pins are placed on the
north and east edges.

The floorplan script ``flow/floorplan.tcl`` holds the one list that implements
this order. If you change the order, change that list and this page together.

South edge
----------

South-edge pins are placed at about 6 per micron on M5 (48 nm pitch) and about
3 per micron on M7 (64 nm pitch), about 9 per micron in all. The pin counts come
from the port tables in :doc:`interface`. Widths are rounded.

=====  ===================  ================================  =====  ==========
Order  Group                Ports                             Pins   Width (um)
=====  ===================  ================================  =====  ==========
1      Memory controller    ``mc_*``                          319    35
2      Core 0               ``core0_*``                       342    38
3      Core 1               ``core1_*``                       342    38
4      Clock                ``clk`` in a 6 um gap             1      6
5      Core 2               ``core2_*``                       342    38
6      Core 3               ``core3_*``                       342    38
7      Descriptor           ``desc_*``                        130    14
8      L2 write             ``l2w_*``                         274    30
\      Total                                                  2,092  238
=====  ===================  ================================  =====  ==========

The pins take about 238 um of the 250 um edge. The 1,003 pins west of the gap
and the 1,088 east of it are not equal, so the gap lies about 5 um west of the
exact middle of the edge when the span is centred.

Within a group the pins follow the port table in :doc:`interface`, with each
bus in bit order from west to east.

West edge
---------

West-edge pins are placed on M4 and M6, the horizontal layers, at a loose pitch.
They are listed from south to north.

=====  ===================  ===============================================  =====
Order  Group                Ports                                            Pins
=====  ===================  ===============================================  =====
1      Clock reset          ``rst_n``                                        1
2      Register bus         ``hclk``, ``hresetn``, ``ahb_*``                 89
3      Scan                 ``scan_clk``, ``scan_mode``, ``scan_en``,        67
                            ``scan_in[31:0]``, ``scan_out[31:0]``
\      Total                                                                 157
=====  ===================  ===============================================  =====
