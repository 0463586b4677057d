repair-01: four RTL faults of Release 1.5 and the new layout
============================================================

Four faults of the Release 1.5 RTL showed at the ports. Each was repaired in
the RTL (commit ``da840ff``), and each has a case in the project's own
testbench or four-state check that failed on the Release 1.5 RTL and passes on
the repaired one (commit ``f1910c9``). The rules are in
:doc:`../doc/interface` and :doc:`../doc/specification`, and the faults are rows
J1 to J4 of :doc:`../doc/design_review`.

Faults and fixes
----------------

Layer advance after a ``CTRL.CORES`` write. The intake tested the advance only
in a cycle that took a layer end. After cores 0 and 1 had ended a layer, a
write of ``CTRL.CORES`` = 0x3 left the layer standing, because the next layer
ends of the two enabled cores were held in their ports and no layer end could
arrive to test it. The marks are now compared with ``CTRL.CORES`` in every
cycle.

Expiry sweep. Every advance restarted the sweep at row 0, and a pass takes 512
steps. With layers shorter than a pass the later rows were never read, and
after 128 such layers an expired record no longer looked behind, since layers
are 8-bit serial numbers, so it stayed active until the next reset. The sweep
now goes on from its position and stops 512 steps after the latest advance, so
every row is read within 512 steps of each advance. An advance waits while 63
layers have passed since the sweep last passed row 0 or stood idle, which keeps
the step that reads a record within 126 layers of its last use.

Sweep step before an advance. A step compared its row in L2 with the layer as
it stood at L2. A step granted in layer L whose compare came after the advance
to L + 1 expired a record with last use L, and a consume of layer L one cycle
behind it found the record releasing: ``CONSUME_ERROR`` and ``EXPIRY`` on a
correct program. The step now carries the layer of its grant in the operation's
last-use field, which a sweep does not use otherwise, so no register is added.

``ahb_hreadyout`` at power-up. The early-access term came from two registers
without reset, which can both start at 1 and drive ``ahb_hreadyout`` low until
the first ``hclk`` edge. The term now also needs the first stage of the reset
synchronizer released, which is 0 from the assertion of ``hresetn``.

Tests before and after
----------------------

=====================================  ================================================  =========
Case                                   Release 1.5 RTL                                   Repaired
=====================================  ================================================  =========
``layers``: ``CTRL.CORES`` = 0x3       STATUS shows layer 101 3,021 cycles later,         pass
with cores 0 and 1 marked              expected 102, and lookups never answered
``layers``: 130 layers of 5 to 25      ``CNT_EXPIRY`` reads 4, expected 16 (a copy of     pass
idle cycles                            the run that starts at this case, since the
                                       case above stops the old RTL)
``layers``: 48 consumes 1 to 8         tensor 2 at 3 cycles: ``IRQ_STATUS 0x06``,         pass
cycles after an advance                expected 0x00; tensors 7, 8 and 13 likewise
``make four-state``, reset from X to   ``ahb_hreadyout is x just after hresetn fell``     pass
0 at time 0
``reset_hclk`` from an all-ones start  ``hreadyout 0`` just after ``hresetn`` fell        pass
``layers``: 130 layers with a consume  not run (the cases above stop the old RTL);        pass
ahead of each layer end                with the advance's wait taken out of the
                                       repaired RTL, ``CNT_EXPIRY`` reads 15 against 16
=====================================  ================================================  =========

On the repaired RTL the twelve runs, the all-ones variant of ``reset_hclk``
and the four bad cases of ``make bench`` pass in 2.6 s of runs, as do the
workload at 4 banks and ``make four-state`` with its bad cases. The ``layers``
run now takes 43.0 us of simulated time against its 60 us watchdog. Of the 48
consumes after an advance, the internal checks saw two land in the cycle after
the step that read their row, the window of the fault.

Layout
------

The repairs add 15 registers to the intake (a 10-bit step count and a 6-bit
advance count in place of a one-bit running flag) and change logic in the
intake, the four lifetime banks and the AHB bridge. A metal-only change of that
size, from spare cells up to 25 um away and with flops that must join the
intake's gated clock, was not attempted. The whole flow ran again from a new
synthesis instead, at 8 threads, which took 8.5 minutes on this machine:

==========================  ==================  ==================
Figure                      Release 1.5         Repaired RTL
                            (signoff-11)        (trial build)
==========================  ==================  ==================
Synthesized cells           63,208              62,982
Placement setup             n/a                 +28.6 ps
Route stage setup           -7.3 ps             -11.4 ps
ECO stage setup, hold       +2.8, +7.3 ps       +2.2, +7.4 ps
Routed skew, SS             59.5 ps             58.0 ps
Insertion, SS               368.4 ps            374.1 ps
==========================  ==================  ==================

The ECO stage delivered ``7_eco`` with no router marker from its first pass.
The clock figures are those of ``make clock-report-routed`` on the trial
build, whose skew margin is 2.0 ps against the 5 ps aim. The release run
signoff-12 (:doc:`signoff_12`) built the same flow again from a clean clone.

The scripts of the trial metal-only change (``make metal``, ``make
metal-signoff``, :doc:`metal_01`) belong to the Release 1.5 database at commit
``1e1dad7``. They stay in the tree, outside CI and the release build.
