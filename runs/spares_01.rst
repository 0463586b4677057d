spares-01: spare cells and the metal revision in the layout
===========================================================

Release 1.5 adds 66 clusters of spare cells and the ``REVISION`` register's
tie pairs to the Release 1.4 layout (:doc:`../doc/specification`, Spare cells
and Metal revision). This record covers the trial builds that led to the
release flow. Each is the whole flow from one synthesis of the Release 1.5 RTL,
in a folder of its own; T4 to T8 ran at the release's 8 threads, and the
earlier ones at other thread counts, which place differently. Figures are the
stages' own, and the clock figures those of ``make clock-report-routed``, at SS
unless marked.

The first grid
--------------

T1 placed 70 clusters of 16 cells on a grid whose even rows ended 18.5 um
short of the core's east edge. ``make spare-reach`` found the south-east
corner's port buffers up to 27.8 um from the nearest spare of 11 kinds, over
the 25 um reach. Its ECO stage ended with hold at +3.5 ps on a crossbar scan
input, whose routes took 4.1 ps of the 7.6 ps that the repair had left. A whole
sign-off run on T1 passed every check but the record, whose figures come from
Release 1.4; a second make call rebuilt T1's stages while that run read them,
so its figures are not quoted here. The run showed that the spare flops and
gates, with their clocks tied low, pass the sign-off command's structure,
equivalence, crossings, clocks and constrained checks as they are.

The grid now runs from edge to edge, 4 um inside the core, with odd rows at the
middles, two NAND2 and two flops a cluster, and the ECO stage's hold repair asks
for 10 ps.

Trials T4 to T8
---------------

T2, T3 and T6 were stopped before routing, each on a fault that the next trial
mends.

==========================================  ==========  ======  ========  =====  ======  ========
Trial                                       Route       ECO     ECO hold  Skew   Slew    Reach
                                            setup       setup             (SS)   (TT)
==========================================  ==========  ======  ========  =====  ======  ========
T4, second grid                             -3.6        +3.8    +8.4      54.3   60.6    27.2 um
T5, every group sized sharp first           -1.0        -5.0    +2.0      61.6   50.0    27.3 um
T5, second ECO pass                         -1.0        +0.9    +10.0
T7, spares fixed before legalizing,         -5.8        +4.8    +9.9      60.4   49.1    21.95 um
slew-only sharpening at 70 ps, second pass
T8, sharpening at 50 ps                     -7.3        +2.8    +7.3      59.5   43.3    22.00 um
==========================================  ==========  ======  ========  =====  ======  ========

Setup and hold are in ps, skew across all ``clk`` pairs in ps against 60 ps,
slew the largest clock pin slew at the typical corner against 60 ps, and reach
the largest distance from a logic cell to the nearest spare of a kind in the
delivered DEF, against 25 um.

T4. The route stage read -3.6 ps of setup on lifetime bank 3's write data,
where the Release 1.4 build read +11.0 ps; the grid puts clusters in the pin
channels between the lifetime SRAMs. The ECO stage closed it. A fine clock gate
of directory bank 1 that drives one register 68 um from the rest gave 60.6 ps
of slew at the typical corner. Reach failed beside directory bank 6, for a
reason found in T7. The metal-only change ran on T4's routed database, and its
frozen, equiv, routing, drc and slack checks passed (cells added, removed,
resized and moved 0, nets rerouted 5), with sign-off setup +4.4 ps and hold
+8.5 ps.

T5 sized every register group's driver with a size of sharp slew first. Slew
came down to 50.0 ps, but the groups' balance moved the routed skew to 61.6 ps.
Its ECO stage's clock balance took setup from +7.2 ps to -3.1 ps, and the setup
repair did not run, because it was decided on the slack before the balance; the
routes then took hold from 10.0 to 2.0 ps. A second ECO pass from T5's database
gave +0.9 ps and +10.0 ps.

T7 fixes each spare on a free site before the logic is legalized. In T4 and T5
the legalizer had moved the clusters in full channels, one by 22 um, and a
point moved out of an SRAM carried its new height to the rest of its row; both
are mended, one grid point in the north-east corner with no free side is
dropped, and reach is 21.95 um. Sharpening acts only on groups whose slew at
the slow corner exceeds 70 ps, after the balance, and the ECO stage decides
its setup repair after the balance and runs a second pass where setup is under
0 or hold under 5 ps. Skew read 60.4 ps, over the limit by 0.4 ps. The latest
sinks were two intake registers 57 um from their fine gate, which the balance
had sized down from ICGx8DC to ICGx4DC: 58 ps of slew at the slow corner, 15 ps
behind their group's mean.

T8 lowers the sharpening aim to 50 ps at the slow corner, which sized 18
groups again on the clock tree stage and 15 in the ECO stage. Every target is
met, with routed skew at 59.5 ps and insertion at 368.4 ps, latest tap 161.4
ps, but the skew's 5 ps aim is not: the margin is 0.5 ps. The ECO stage's first
pass met both aims, so no second pass ran. T8's flow is the release's, and the
release build repeats it (:doc:`signoff_11`).
