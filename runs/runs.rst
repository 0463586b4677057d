Runs
====

Each row is one run of the layout flow on the full design. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the functional constraints, their 5%
derates and clock uncertainty, ideal clocks and wires estimated from the
placement. The SRAM views are typical only, so every path through an SRAM is an
estimate. Area is that of all cells and SRAMs, taps and buffers included.
Overflow is from a trial global route of the placed design (M2 to M7, 0.25
layer adjustment), in gcell tracks over capacity.

======================  ===========  =========  ===========  ==========  ========  =====  ===========  =========================
Run                     Stage        WNS (ps)   TNS (ps)     Hold (ps)   Overflow  DRC    Area (um2)   Record
======================  ===========  =========  ===========  ==========  ========  =====  ===========  =========================
place-01                placement    -168.1     -38,096      +9.3        115       n/a    22,013       :doc:`place_01`
place-02                placement    -120.9     -26,975      +13.7       112       n/a    22,412       :doc:`place_02`
======================  ===========  =========  ===========  ==========  ========  =====  ===========  =========================
