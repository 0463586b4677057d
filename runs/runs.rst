Runs
====

Each row is one run of the layout flow on the full design. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the functional constraints, their 5%
derates and clock uncertainty, ideal clocks and wires estimated from the
placement. The SRAM views are typical only, so every path through an SRAM is an
estimate. Area is that of all cells and SRAMs, taps and buffers included.
Overflow is from a trial global route of the placed design (M2 to M7, 0.25
layer adjustment), in gcell tracks over capacity. Synthesis on its own is
recorded in :doc:`synthesis`.

The clock tree rows give the timing after the clock stage's own repair, with
propagated clocks and wires estimated by the stage, at the slow corner. Hold is
met at the fast corner too, as each record shows. Their skew and latency come
from ``make clock-report``.

The routing rows ran on a trial clock tree, or on the clock stage's own trial
tree where the record says so, with propagated clocks. Their timing is on
extracted wires (route-01 on global-route estimates), their overflow is that of
the route stage's own global route, and DRC counts the router's violations left.

The sign-off rows give the worst slack over both modes and all corners of the
``signoff`` command, the worst hold among them (shift mode for signoff-01), and
the markers of the kit's DRC deck. Their area is that of the cells without fill
or taps, plus the SRAMs.

The power-01 rows are trials of the fine clock gates, each taken to the clock
tree stage at 4 threads in a folder of its own, with the stage's own repair and
the placement estimate. The cts-03 row is the last of that record's layouts,
whose global route left one gcell edge one track over capacity for the detailed
router, which closed it.

The cts-04 and power-03 clock tree rows are trials of Release 1.3's clock tree
stage on the gated netlist at the new outline, at 4 threads in folders of their
own; the release rows ran at 8 threads, and their ECO row is the routed build
that run signoff-08 repeated. The study of the trunk's width is recorded in
:doc:`trunk_01`, on Release 1.2's layout.

The power-04 and cts-05 rows are Release 1.4's builds, each the full flow from
one synthesis at 8 threads: the Release 1.3 flow built again as the reference,
the load enables of the intake and CSRs with the Release 1.3 trunk rule, the
trial that sized every pad, and the release flow, whose ECO row is the routed
build that the release run repeats. The trunk rule's trials are in
:doc:`trunk_02` and the equivalence trace in :doc:`equivalence_01`; neither
changes the rows.

The cts-06 rows are the second build of Release 1.4: the netlist without the
full adder ``FAx1`` (B1), with every buffer size in the clock tuning (B2), and
with resized pads legalized in the ECO stage (B3), each the full flow at 8
threads in a folder of its own, B3 from B2's route stage. B3's flow is the one
that the release run signoff-10 repeats.

Run signoff-07 repeated signoff-06's layout from a clean checkout of a later
commit on a new machine, with equal figures. The clock network's power by
region, which changes no layout, is recorded in :doc:`power_02`.

The repair-01 rows are the trial build of Release 1.6's repaired RTL, the whole
flow from one synthesis at 8 threads, which the release run signoff-12 repeats.

The Delivered column names the database that the ECO stage handed on to the
GDS and sign-off, as its ``7_eco_delivered.txt`` and its log line
``eco: delivers`` give it: ``7_eco`` when the repair routed clean, and
``6_route`` when it did not. The stage has written it since closure-02, and the
earlier runs did not record it.

======================  ===========  =========  ===========  ==========  ========  =====  ===========  ============  =========================
Run                     Stage        WNS (ps)   TNS (ps)     Hold (ps)   Overflow  DRC    Area (um2)   Delivered     Record
======================  ===========  =========  ===========  ==========  ========  =====  ===========  ============  =========================
place-01                placement    -168.1     -38,096      +9.3        115       n/a    22,013       n/a           :doc:`place_01`
place-02                placement    -120.9     -26,975      +13.7       112       n/a    22,412       n/a           :doc:`place_02`
cts-01                  clock tree   -42.2      -688         +8.0        n/a       n/a    23,069       n/a           :doc:`cts_01`
cts-02                  clock tree   +4.0       0            +25.5       n/a       n/a    22,916       n/a           :doc:`cts_02`
route-01                routing      -55.1      n/a          +4.3        73        707    22,539       n/a           :doc:`route_01`
route-02                routing      -44.2      -1,195       +3.3        0         0      22,539       n/a           :doc:`route_02`
eco-01                  ECO          -144.7     -29,798      -50.6       0         244    22,646       not recorded  :doc:`eco_01`
place-03                placement    +33.0      0            +10.0       n/a       n/a    22,340       n/a           :doc:`signoff_01`
route-03                ECO          -2.4       -2.4         +13.7       0         0      22,847       not recorded  :doc:`signoff_01`
signoff-01              sign-off     -1.7       -2.3         -222.4      0         162    22,711       not recorded  :doc:`signoff_01`
closure-01              ECO          +9.7       0            +1.2        0         0      23,099       not recorded  :doc:`closure_01`
pdn-01                  ECO          +2.5       0            +2.3        0         0      23,023       not recorded  :doc:`pdn_01`
signoff-02              sign-off     +4.2       0            +2.4        0         0      22,886       not recorded  :doc:`signoff_02`
closure-02              ECO          +7.7       0            +3.8        0         0      22,989       7_eco         :doc:`closure_02`
pdn-02                  ECO          +7.7       0            +3.8        0         0      22,989       7_eco         :doc:`pdn_02`
signoff-03              sign-off     +9.5       0            +2.8        0         0      22,852       7_eco         :doc:`signoff_03`
signoff-04              sign-off     +9.0       0            -1.5        0         0      22,867       7_eco         :doc:`signoff_04`
closure-03              ECO          +5.7       0            +5.2        0         0      23,002       7_eco         :doc:`closure_03`
signoff-05              sign-off     +6.6       0            +5.4        0         0      22,866       7_eco         :doc:`signoff_05`
power-01 base           clock tree   +3.9       0            +18.3       n/a       n/a    23,036       n/a           :doc:`power_01`
power-01 E              clock tree   +3.6       0            +24.6       n/a       n/a    22,863       n/a           :doc:`power_01`
power-01 E+Q            clock tree   +3.1       0            +23.0       n/a       n/a    22,865       n/a           :doc:`power_01`
power-01 I+Q            clock tree   +6.2       0            +22.9       n/a       n/a    22,892       n/a           :doc:`power_01`
power-01 A              clock tree   +10.7      0            +22.2       n/a       n/a    22,769       n/a           :doc:`power_01`
power-01 full           clock tree   +1.4       0            +18.6       n/a       n/a    21,762       n/a           :doc:`power_01`
cts-03                  ECO          +8.8       0            +5.4        1         0      22,893       7_eco         :doc:`cts_03`
signoff-06              sign-off     +6.3       0            +5.4        1         0      22,757       7_eco         :doc:`signoff_06`
signoff-07              sign-off     +6.3       0            +5.4        1         0      22,757       7_eco         :doc:`signoff_07`
cts-04 c4               clock tree   -33.5      -236.0       +0.9        n/a       n/a    21,828       n/a           :doc:`cts_04`
cts-04 c6               clock tree   -24.7      -380.4       -1.5        n/a       n/a    21,786       n/a           :doc:`cts_04`
cts-04 c8               clock tree   -31.7      -145.2       +1.4        n/a       n/a    21,782       n/a           :doc:`cts_04`
cts-04 c9               clock tree   -16.7      -30.0        +1.2        n/a       n/a    21,818       n/a           :doc:`cts_04`
cts-04 c11              clock tree   -8.1       -30.5        +1.5        n/a       n/a    21,767       n/a           :doc:`cts_04`
cts-04 c12              clock tree   -16.4      -170.7       +1.2        n/a       n/a    21,851       n/a           :doc:`cts_04`
power-03 s2             clock tree   -0.0       -0.0         -5.0        n/a       n/a    21,678       n/a           :doc:`power_03`
power-03 c16            clock tree   -0.9       -0.9         +3.9        n/a       n/a    21,689       n/a           :doc:`power_03`
power-03 c17            clock tree   -7.5       -12.1        +4.6        n/a       n/a    21,756       n/a           :doc:`power_03`
cts-04 release          clock tree   -12.0      -12.0        +2.7        n/a       n/a    21,752       n/a           :doc:`cts_04`
cts-04 release          ECO          +25.9      0            +3.9        1         0      21,751       7_eco         :doc:`cts_04`
signoff-08              sign-off     +26.1      0            +3.9        1         0      21,631       7_eco         :doc:`signoff_08`
power-04 1.3 flow       clock tree   -12.0      -12.0        +2.7        n/a       n/a    21,752       n/a           :doc:`power_04`
power-04 step 1         clock tree   -13.1      -91.8        +2.0        n/a       n/a    not kept     n/a           :doc:`power_04`
cts-05 p1               clock tree   -12.1      -42.3        +2.1        n/a       n/a    21,708       n/a           :doc:`cts_05`
cts-05 release          clock tree   -9.8       -30.5        -3.1        n/a       n/a    21,731       n/a           :doc:`cts_05`
cts-05 release          route        +4.0       0            +10.4       1         0      21,731       n/a           :doc:`cts_05`
cts-05 release          ECO          +8.0       0            +5.4        1         0      21,730       7_eco         :doc:`cts_05`
signoff-09              sign-off     +15.1      0            +5.3        1         0      21,610       7_eco         :doc:`signoff_09`
cts-06 B1               clock tree   +3.7       0            +2.9        n/a       n/a    not kept     n/a           :doc:`cts_06`
cts-06 B1               route        +8.4       0            +22.2       1         0      21,799       n/a           :doc:`cts_06`
cts-06 B1               ECO          +14.6      0            +7.2        1         0      21,798       7_eco         :doc:`cts_06`
cts-06 B2               clock tree   -0.2       -0.2         +1.3        n/a       n/a    21,801       n/a           :doc:`cts_06`
cts-06 B2               route        +0.9       0            +17.8       1         0      21,801       n/a           :doc:`cts_06`
cts-06 B2               ECO          +7.2       0            +5.8        1         0      21,797       7_eco         :doc:`cts_06`
cts-06 B3               ECO          +7.6       0            +7.2        1         0      21,797       7_eco         :doc:`cts_06`
signoff-10              sign-off     +15.1      0            +6.5        1         0      21,677       7_eco         :doc:`signoff_10`
spares-01 T4            route        -3.6       -3.6         +16.1       1         0      21,991       n/a           :doc:`spares_01`
spares-01 T4            ECO          +3.8       0            +8.4        1         0      22,013       7_eco         :doc:`spares_01`
spares-01 T5            ECO          -5.0       -6.4         +2.0        1         0      21,988       7_eco         :doc:`spares_01`
spares-01 T7            ECO, pass 2  +4.8       0            +9.9        1         0      22,002       7_eco         :doc:`spares_01`
spares-01 T8            route        -7.3       -7.9         +10.7       2         0      22,002       n/a           :doc:`spares_01`
spares-01 T8            ECO          +2.8       0            +7.3        2         0      22,014       7_eco         :doc:`spares_01`
signoff-11              sign-off     +1.9       0            +7.3        2         0      21,894       7_eco         :doc:`signoff_11`
metal-01                metal-only   +1.9       0            +7.3        n/a       0      21,894       8_metal       :doc:`metal_01`
repair-01               route        -11.4      -230.6       +3.5        1         0      21,964       n/a           :doc:`repair_01`
repair-01               ECO          +2.2       0            +7.4        1         0      21,990       7_eco         :doc:`repair_01`
signoff-12              sign-off     +3.6       0            +7.4        1         0      21,870       7_eco         :doc:`signoff_12`
======================  ===========  =========  ===========  ==========  ========  =====  ===========  ============  =========================
